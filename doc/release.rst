RSU release 1.0
===============

Release 1.1, the unit's power recovery, is not yet released. Its RTL has clock gates behind a wrapper, its flow builds the trees through them and recovers threshold voltage after routing, and its layouts of commit 75c2006 draw 183.13 mW on the workload and 133.7 mW at idle against 425.39 and 403.34 mW here (run record Clock gating and threshold-voltage recovery, and the README's table). The clean rebuild, the whole sign-off from a clean checkout and the hand-off views of the release are still to be run. This document describes release 1.0.

Release 1.0 of the RSU is commit 9f77ead, and its layouts and figures are those of commit dea207f. It holds the design at one FP32 lane a slice, the scripts that build both levels from RTL to GDS, and the make rules that write the hand-off views. The slice is signed off. The unit is not signed off, because the sign-off command's static IR-drop check of the top stays open as a fault of the command, and the spine's starting utilization is a listed miss of the project's floorplan check.

The release was rebuilt from a clean checkout of commit dea207f (run record Clean rebuild and release runs of 1.0). Commit 9f77ead differs from it only in the README, the documents, runs/, the reasons given in signoff/pending, the flat timing check's bad input and the make rule of the hand-off views, which now runs the flow in a call of its own first. Its layouts are those of that run, and ``make handoff`` in a clean checkout of commit a10751e wrote views equal to the run's, file for file, except for the dates in the GDS records.

Contents
--------

==================  ==================================================================================
Item                Contents
==================  ==================================================================================
RTL                 rtl/, frozen at commit e669009, with two later changes for the lane count
                    (commits bedd158 and 960d99a, run record Lane count at the specification's size)
verification        the top-level testbench and its vector generator, the reference model, the two
                    Murphi models and the unit tests
constraints         constraints/, for functional and shift mode
flow                flow/, the synthesis, floorplan, power grid, placement, clock tree, routing, ECO
                    and finishing scripts of both levels, driven by make
sign-off            signoff/, the configuration of each level, the specification's limits and the
                    open items
hand-off views      written by ``make handoff`` into build/handoff: GDS, abstract, Liberty at SS, TT
                    and FF, netlist, SPEF of both levels, SDC of each mode, pin map and budgets
                    (RSU integration notes, section Hand-off views)
documents           doc/, runs/ and the README
==================  ==================================================================================

No netlist, layout, GDS, SPEF or log is committed. Every view is rebuilt from commit 9f77ead with the installed tools.

Results
-------

==========================================  ================================================================
Check                                       Result at commit dea207f
==========================================  ================================================================
continuous integration (``.ci/run``)        passed, 53 minutes
slice, whole sign-off                       SIGNOFF PASS, 28 checks; setup +50.2 ps, hold +7.2 ps
slice, ``--release``                        SIGNOFF PASS, 29 checks, the record check among them
top, whole sign-off                         SIGNOFF OPEN, 28 checks passed, ``ir`` open as listed;
                                            setup +75.2 ps, hold +10.1 ps
top, ``--release``                          SIGNOFF FAIL, 29 checks passed, only ``ir`` failed, as listed
flat timing, both modes, SS and FF          116 of 116 items; setup +36.5 ps, hold +7.3 ps
clock insertion and skew, flat              364.2 ps and 32.9 ps at SS, 245.2 ps and 26.4 ps at FF
slice budgets, four contexts                64 of 64, least margins +117.8 ps and +33.7 ps
scan shift, four-state reset                8 and 36 chains shift; 15 of 15
floorplan and SLVT                          every item passed but the spine utilization (open)
IR drop of the top, own check               1.563% on VDD, 0.963% on VSS, against 2%
hand-off views, chip context                22 of 22 items; CHIP CONTEXT PASS
==========================================  ================================================================

Closed
------

- Lane count: one lane a slice, from trial synthesis of the whole slice at one, two and four lanes. One lane comes nearest the 68,000-cell estimate (95,135 cells) and retires a four-target point in 1,097 lane cycles against the limit of 1,126.
- Size against the estimates: the slice's and the spine's cells, unit by unit, stand in the specification, section Size and throughput.
- A third spine width was tried and judged at global route. It did not route, so the width stays at 18 um with its miss listed.
- The unit's port registers stay where the placer puts them. Seven trials that moved them to their pins failed to route, and the run record A third spine width, and the unit's port registers gives the reason.
- Both levels passed their whole sign-off on the final layouts as stated above, and every own check passed on the same layouts.
- The hand-off views are built by ``make handoff``, checked against each other and the layout, and placed, routed and timed in a small chip with the unit unchanged.

Open
----

================================================  ==============================  ================================================
Item                                              Best figure                     Cause
================================================  ==============================  ================================================
``rsu:ir:drop/VDD`` and ``rsu:ir:drop/VSS``       sign-off 4.335% and 4.517%;     the command takes each slice's whole current at
(the sign-off command's, ``tool:``)               own check 1.563% and 0.963%,    one node of its supply terminal, so its figure is
                                                  against 2%                      that of a single via stack
``floorplan.top.spine-logic-utilization``         31.8% of the spine strip,       the spine's width is set by the vertical routing
(the project's floorplan check)                   against a 66% start             through its north half, which a 15 um spine could
                                                                                  not carry in three attempts, and its logic is half
                                                                                  of the estimate
================================================  ==============================  ================================================

Known weaknesses
----------------

- The own IR check of the top keeps 0.44 points of its 2% share on VDD, worst at a clock buffer in the south band.
- The grid script's M8 VDD stripe along the south band is left out by the grid generator, although its report lists it. The cause is not known, and the south band is fed from the mesh stripe at y = 16.2 um.
- The unit's port registers lie up to 174 um from their pins. The top's sign-off timing of the ports passes, but the chip's 450 ps, 360 ps and 330 ps budgets carry that wire.
- The top's mutant bar is met with no margin (26 of 30). No legal test reaches its four remaining survivors.
- Flat hold slack is +7.3 ps at FF, inside the slices.
- Timing through the SRAMs rests on a typical-only model, so it is an estimate at every corner, and SRAM power is the specification's figure.
- The sign-off's DRC runs on a sample of windows (80 of 399 at the slice, 352 of 1,760 at the top), and the SRAMs are empty cells in the GDS.
- The chip context check has no power grid, no chip clock tree and no shift mode.
- A top stage called alone before the slice has written its views is built against stand-in views and gives another layout. ``make flow``, ``make signoff`` and ``make handoff`` build the top in a call of their own.
- A ``--only ir`` run of the top whose slice GDS came from another build of the same layout left the slices at zero power without a note (run record Chip context of the hand-off views, and rows off the die edge).
