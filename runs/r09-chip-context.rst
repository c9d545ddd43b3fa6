Chip context of the hand-off views, and rows off the die edge
=============================================================

No chip-level run had used the unit's hand-off views. A new check (``make check-chip-context``, RSU project checks, section Chip context) builds a small chip around the unit from its abstract and its slow and fast timing views alone. A kit flip-flop sits beside each of the 1,253 data pins, the unit is placed FIXED in R0, every chip net is routed, and the chip is timed at SS for setup and at FF for hold, one corner a session.

Its first run, on the views of the layouts of commit 45decf5, placed and timed the chip with no fault but failed on the routing:

::

    [WARNING DRT-9910] 1195 violations are left after 4 rounds; this layout does not close.
    Short  srcs: net:smp0_req[0] inst:u_rsu  bbox = (232.3200, 30.8890) - (232.3520, 30.9820) on Layer M7
    CHIP CONTEXT FAIL: layout unit_pins_shorted 1173; layout router_drc 1195

Every one of the 1,173 north and south pins was shorted to the unit (560 markers on M5, 613 on M7), and the 83 west pins routed clean. The abstract blocks each layer over the whole extent of the unit's shapes, and that extent reached 0.023 um past the north and south edges (``RECT 0 -0.023 447.984 392.063``), so every chip wire that reached an edge pin crossed the blockage. The unit's rows ran to the die edge. The outer rails of the first and last rows, the grid's vias on them and the M5 straps that end on those vias therefore stood partly outside the outline, by 0.009 um (M1 and M2 rails) to 0.023 um (M5). An abstract with the blockages cut back to the outline routed with no marker, which confirmed the cause.

The rows now stop one row short of the north and south edges (commit c2ed0eb), and the horizontal strap offsets, which count from the core, keep their heights in the unit. Each band has 29 rows of cells in place of 30. The outline, the slice positions and the pins did not change. Every shape of the unit lies inside its outline, the abstract's blockages end at it, and the check passes.

==========================================  ====================  ====================
Figure                                      45decf5               c2ed0eb
==========================================  ====================  ====================
abstract blockage, south and north (um)     -0.023, 392.063       0, 392.040
chip context, router markers                1,195                 0
chip context, pins shorted to the unit      1,173                 0
chip context, setup into the unit (SS)      +363.1 ps             +368.3 ps
chip context, hold out of the unit (FF)     +18.8 ps              +25.5 ps
top setup, flow, SS                         +91.3 ps              +62.1 ps
top setup, sign-off, SS                     +74.8 ps              +59.2 ps
top hold, sign-off, FF                      +8.1 ps               +7.5 ps
top hold, flow, FF                          +8.1 ps               +7.3 ps
flat setup, func, SS                        +35.7 ps              +35.7 ps
flat hold, func, FF                         +7.3 ps               +7.3 ps
least 400 ps budget margin, SS              +123.0 ps             +109.9 ps
least -25 ps budget margin                  +42.5 ps              +29.2 ps
clock insertion, flat, SS and FF            365.8, 244.4 ps       370.0, 246.5 ps
clock skew, flat, SS and FF                 35.0, 27.5 ps         27.8, 20.6 ps
own IR check, VDD and VSS                   1.679%, 0.925%        1.611%, 0.835%
==========================================  ====================  ====================

The top's whole run at commit c2ed0eb (``-j 8 --record``, 38 minutes, in the project's build folder, with the slice's layout and whole run of commit 0042e5d) passed 28 checks with only ``ir`` open as listed, so its verdict was again SIGNOFF OPEN. It drew the same mutants and left the same seven survivors, with the same coverage (99.43% of lines, 98.58% of branches) and 436.36 mW. Its output excerpt is runs/excerpts/rsu-signoff.txt. The project's own checks passed on the same layouts: flat timing 116 of 116 items, the scan shift simulation of 8 and 36 chains, the four-state simulation 15 of 15, the floorplan checks with the spine utilization open at 31.6%, the flow gate, the hand-off check 22 of 22 (with the outline item added after the run) and the chip context check.

The least -25 ps budget margin is now the minimum-delay check of ``u_slice3/out_data[47]`` at SS, whose spine register stands beside the pin. The least 400 ps margin is at ``u_slice3/out_ready``. The worst flat setup and hold paths lie inside the slices, whose layout did not change. The chip context's figures at 45decf5 are those of the first run, on views that ``make handoff`` had written from the layouts of that commit.

Two bad inputs fail the check for their own reasons (``make check-chip-context-bad``): an abstract with ``apb_psel`` moved 5 um inside the west edge failed on that pin's short, and the slow view given to the hold session failed the corner item, although every hold slack passed with it.

The check has no power grid, no chip clock tree (the chip's registers get the unit's mean insertion from the view as latency), functional mode only, and no crosstalk. openroad's router stopped on the old views with ``DRT-0073`` (no access point for ``u_rsu/clk``), and the layout script runs only in the router used by the flow (tools/README.rst).

Constraints and views
---------------------

The hand-off folder of the project's build had views of an older layout than its flow results when this work began, and ``make handoff`` wrote them again before the chip context's first run. Each timing view is still written in a session with one corner loaded, and ``make check-handoff`` holds each faster view's clock-to-output below the slower one's (22 of 22 items on the views of c2ed0eb, with a new item that holds the abstract's shapes inside its outline and fails on the abstract of 45decf5). The written constraints of each mode, read back into a session of the routed unit at SS, gave the same worst slacks as the source constraints: +63.5 ps setup and +19.2 ps hold in functional mode, +6,854.5 ps setup in shift mode.

IR drop, tried again
--------------------

The top's ``ir`` check was run alone again with version 1.6d. Its first run passed both items (1.409% on VDD and 0.833% on VSS) and said that nothing failed under the pending rows, but the analysis had left the four slices at zero power: the project's build held a slice GDS written by another build of the same layout (identical DEF, other file hash), and the command then found no slice run for it and gave no note of the missing power. With the GDS of the slice's sign-off run in place, it read 4.341% on VDD and 4.076% on VSS at ``u_slice3``, as the whole runs do. The two rows stay in signoff/pending. The top's whole run at commit c2ed0eb read the same figures, and ``make ir-top`` read 1.611% and 0.835% on its layout.

Rebuild from a clean checkout
-----------------------------

``.ci/run`` passed in a clone of commit 371d879 with an empty build folder and an empty home folder, in 32 minutes, and its flow rebuilt the top's final DEF identical to that of the project's build folder. ``make signoff THREADS=6 SIGNOFF_THREADS=8`` then ran in the same clone, brought to commit 8d7a219. The slice's whole run gave SIGNOFF PASS with 28 checks (setup +45.8 ps, hold +6.8 ps, 104.88 mW), and the top's ended SIGNOFF OPEN with 29 checks passed and only ``ir`` open as listed, with the figures of the run above (setup +59.2 ps, hold +7.5 ps, 436.36 mW, 4.341% and 4.076%). Its ``record`` check found the figures equal to runs/signoff.csv. The project's own checks all passed: flat timing 116 of 116 items, the scan shift simulation of 8 and 36 chains, the four-state simulation 15 of 15, the floorplan checks with the spine utilization open at 31.6%, ``make ir-top`` at 1.611% and 0.835%, the hand-off check 22 of 22, the chip context check and the flow gate. The whole call took 71 minutes, 33 of them the slice's run and 36 the top's. The output excerpts are runs/excerpts/rsu_slice-signoff-8d7a219.txt and runs/excerpts/rsu-signoff-8d7a219.txt.
