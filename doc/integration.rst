RSU integration notes
=====================

The RSU is placed in the chip as one hard macro, ``rsu``, 437.616 um wide and 392.040 um tall. Inside it, four instances of the hardened slice ``rsu_slice`` sit around the spine, and one slice database serves all four. The unit routes signals up to M7 and carries its power mesh on M8 and M9, so the chip routes no signal over it and connects to its pins from outside the outline. Its ports, registers and reset behaviour are specified in the RSU interface. Its floorplan, power grid and clock tree are described in the RSU floorplan and clocking.

The outline is that of release 1.0 (layouts of commit 4583534, in which the spine is 18 um wide), and release 1.1 keeps it and every pin position, which the hand-off check holds against 1.0's pin map and abstract. The height is two slices of 681 rows, two port bands and one channel, and the width two slices, two channels and the least spine, as the RSU floorplan and clocking derives in its sections Height and Width and spine. The slice's width is fixed at 207.792 um.

These notes describe release 1.1, commit 95d5000 (RSU releases). In the whole sign-off of a clean rebuild of that commit, with the release bars, the slice and the top both ended SIGNOFF PASS, so the unit and the views below are signed off. The project's own checks passed on the same layouts, apart from the spine's starting utilization, which is listed as open. Release 1.2, in preparation, keeps the outline, pins and abstract, adds spare cells to both levels' base layers (section Spare cells and metal-only changes), and carries the configuration pins' ``cfg_stale`` flag and three RTL repairs in new layouts of both levels (RSU releases, section Release 1.2, in preparation). ``make handoff`` writes the views of the top's own final layout.

Hand-off views
--------------

``make handoff`` writes the views that the chip receives into ``build/handoff/``. It reads the routed databases, netlists and parasitics of both levels and the slice's timing views. It first calls ``make flow``, which brings both levels up to date, and then writes the views in a second call. The top must be placed against the slice's own abstract and timing views, and make takes them only where they exist when it reads its rules. Built in a single call from an empty build folder, the top's stages took the slice's stand-in views and gave a top layout other than that of ``make flow``, with other netlist, parasitics, timing views and constraints. This was found when ``make handoff`` was run alone in a clean checkout after the run at commit dea207f, and the two calls have been in place since.

======================  ========================================================================
File                    Contents
======================  ========================================================================
``rsu.gds``             routed unit with the slice layout merged in. The SRAMs are empty cells,
                        since the PDK has no SRAM layout.
``rsu.lef``             abstract with the outline, the signal pins, ``VDD`` and ``VSS`` on the M9
                        stripes, and obstructions
``rsu_slow.lib``        timing model of the whole unit at the SS corner, in functional mode
``rsu_typical.lib``     the same at the TT corner
``rsu_fast.lib``        the same at the FF corner
``rsu.v``               netlist of the unit followed by that of the slice, both modules in one
                        file
``rsu.spef``            parasitics of the top-level nets
``rsu_slice.spef``      parasitics of the slice, to be read under each instance from
                        ``u_slice0`` to ``u_slice3``
``rsu_func.sdc``        constraints of functional mode, with the port delays as numbers
``rsu_shift.sdc``       constraints of shift mode, with the port delays as numbers
``rsu_pins.csv``        pin map of the signal ports
``rsu_budgets.csv``     port delays by mode
======================  ========================================================================

The chip can time the unit from its Liberty views, or flat with the netlist and both SPEF files, as the flat timing check does (RSU project checks, section Flat timing).

In the release run at commit 95d5000 the views were built from the rebuilt layouts and checked by ``make check-handoff``, which holds them to each other, to the layout and to release 1.0's pin map and abstract (RSU project checks, section Hand-off views). It passed 27 of 27 items. The chip context check then placed, routed and timed the abstract and the slow and fast views in a small chip with no fault (section Chip context). ``make handoff`` in a second clean checkout of the same commit wrote the same views, byte for byte apart from the dates in the GDS records.

Abstract
~~~~~~~~

The supply pins of the routed database are the M9 stripes of section Supply, one pin shape for each stripe, which the power grid stage makes. The session that writes the abstract fails if a supply pin lies on another layer. Every layer that holds a shape, M1 to M9 and the threshold-voltage implants, is blocked over the whole outline, including the area under the pins. The obstructions end at the outline, because the rows stop one row short of the north and south edges and every shape of the unit lies inside it. The abstract declares no symmetry, so the unit can be placed in R0 only, the orientation in which the pin map gives its pins and the chip context check places it.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session of its own, because the fast model takes slow delays when several corners are loaded at once. The session reads that corner's standard-cell libraries, the slice's timing view of the same corner, the top's SPEF and the constraints of functional mode without driving cells (``constraints/rsu_views.sdc``), whose delay would otherwise enter every arc of the model. The slice views rest on a typical-corner model of the SRAMs, derated by 10% either way, so timing through an SRAM is an estimate at every corner.

The models leave out path exceptions that have a ``-to`` or ``-through`` point. These are the setup false path to ``scan_out``, the one-period bounds between ``clk`` and ``pclk`` and the bound from ``presetn``. Checks that these exceptions would relax are therefore tighter in the models than in the unit's own timing.

Constraints
~~~~~~~~~~~

``rsu_func.sdc`` and ``rsu_shift.sdc`` are written from a session of the routed unit at the slow corner, with the slice's slow view and the top's SPEF, after the source constraints have been read in that mode with the clock tree marked as built. Each port delay is then a number counted from the clock pin of the spine register whose arrival is nearest the mean arrival of its clock (``-reference_pin``), and the files need nothing from the sign-off installation. Times are in ps and loads in fF, as the ``set_units`` line at the top of each file states. The driving cell of every input is the BUFx4 of the slow library.

The make rule fails when a written file sources another file, names ``/opt/signoff`` or creates no clock, and sets the file aside with the suffix ``.rejected``. Each file written in the run at commit dea207f was read back into a session of the routed unit at the slow corner, with the slice's slow view and the top's SPEF, and gave the same worst setup and hold slack as the source constraints in its mode: +68.7 ps and +24.8 ps in functional mode, +6,832.2 ps and +24.8 ps in shift mode. That comparison was not repeated on the views of release 1.1. It is now ``make check-sdc-readback``, and on the views of the ECO'd unit of release 1.2 it gives +44.5 ps and +32.8 ps in functional mode and +6,801.2 ps and +32.8 ps in shift mode with both the written and the source constraints. A copy of the functional file with the ``clk`` period cut to 900 ps gives +35.5 ps, which the comparison fails.

Pin map
~~~~~~~

``rsu_pins.csv`` is generated by ``scripts/pin_map.py`` from the routed DEF. It has a row for each signal port, and the rows run along each edge in the order north, east, south, west, by increasing x or y. The supply pins are left out, because they are the M9 stripes of section Supply.

==============  ======================================================================
Column          Contents
==============  ======================================================================
port            port name, one row for each bus bit
direction       input or output
edge            north, east, south or west
layer           metal layer of the pin
x_um, y_um      centre of the pin from the lower-left corner of the unit, in um
==============  ======================================================================

The script fails on a pin that does not touch exactly one edge of the die, on a pin with more than one port, and on a pin shape that it can't read.

Budgets
~~~~~~~

``rsu_budgets.csv`` is generated by ``scripts/port_budgets.py`` from the two written SDC files. It has a row for each port, mode and kind of delay. The clock ports have none.

==============  ======================================================================
Column          Contents
==============  ======================================================================
port            port name, one row for each bus bit
mode            func or shift
delay           input or output
clock           clock of the delay
min_ps, max_ps  minimum and maximum delay, in ps
reference_pin   register clock pin that the delay counts from
==============  ======================================================================

The script fails on a command, option or word that it does not know, on a port delay ahead of the file's time unit, and on a port that has only a minimum or only a maximum delay.

Chip context
------------

``make check-chip-context`` uses the views as a chip would (RSU project checks, section Chip context). Its chip, ``rsu_chip``, holds the unit and a kit flip-flop (DFFHQNx1) beside each of the unit's 1,253 data pins, 792 that launch into the inputs and 461 that capture the outputs. The chip's only ports are the clocks and ``scan_en``. The die is 499.440 x 453.864 um, and the unit is placed FIXED in R0 at (30.912, 30.912) um. That margin is a multiple of 0.192 um, so the unit's pins stay on the chip's M4 to M7 tracks. The chip nets are routed on M2 to M7. There is no power grid, since the check is about pin access and the placement of the abstract.

Timing is in functional mode with ideal clocks, one corner to a session: setup at SS with the SS libraries and ``rsu_slow.lib``, and hold at FF with the FF libraries and ``rsu_fast.lib``. The wires are extracted from the routed chip with the platform's rules, which hold a single corner. The chip balances the unit's insertion, so its registers are clocked at the mean of the least and greatest insertion that the view's own clock_tree_path arcs give at the first slew index, because the port budgets count from the mean clock arrival and an ideal clock has no slew. Note that under ideal clocks the timer takes these figures off the unit's clock pin, which would put the unit's registers rather than its pin on the ideal edge. ``constraints/rsu_chip_context.sdc`` puts them back as latency on the pin, because the view's arcs count from there.

The figures below are from the chip context check of the release run at commit 95d5000, on the views written in that run. The check ended with ``CHIP CONTEXT PASS``.

======================================  ====================  ====================
Figure                                  SS                    FF
======================================  ====================  ====================
``clk`` insertion of the view (ps)      324.53 to 397.67      219.12 to 268.40
``pclk`` insertion of the view (ps)     82.49 to 87.72        58.69 to 62.79
chip register latency, clk, pclk (ps)   361.1, 85.1           243.8, 60.7
======================================  ====================  ====================

=================  =============  ============
Paths              Setup at SS    Hold at FF
=================  =============  ============
into unit, clk     +342.6 ps      +93.2 ps
into unit, pclk    +4,153.7 ps    +81.7 ps
out of unit, clk   +473.1 ps      +27.6 ps
out of unit, pclk  +4,534.0 ps    +54.0 ps
chip, clk          +634.5 ps      +23.5 ps
chip, pclk         +4,804.7 ps    +27.3 ps
=================  =============  ============

Every endpoint is constrained, every data input of the unit has its check and every output a path to its register. ``scan_in`` has a hold check only, and the setup path from ``scan_out`` is false, as in the unit's own functional constraints. Placement is legal, global routing ends with no overflow, and detailed routing with no marker. All 1,256 signal pins are reached, and none is shorted to the unit.

The first run of the check, on the views of commit 45decf5, failed on the routing. The router left 1,195 markers, and 1,175 of them named the unit, at the 1,173 pins of the north and south edges. The abstract's obstructions on every layer reached 0.023 um beyond those edges (``RECT 0 -0.023 447.984 392.063``), so a wire that reached a pin from outside had to cross them. The unit's rows then ran to the die edge, so the outer rails, the grid's vias on them and the M5 straps that end on those vias stood partly outside the outline, and the abstract's obstructions cover the whole extent of the unit's shapes. Since commit c2ed0eb the rows stop one row short of the north and south edges, every shape of the unit lies inside its outline, and the obstructions end at it. With the old obstructions cut back to the outline (``tests/cases/chip_context/clipped_obstructions.sh``), the old views had already routed with no marker.

The check does not cover the supply connection, a chip clock tree with its skew and its slew at the unit's clock pins, shift mode, crosstalk or the typical corner. A clock whose registers lie on another edge of the unit than its pin takes a chip port of its own on that edge (``clk_south``, ``pclk_north``), because the global router took a single net for both edges straight across the unit rather than round it.

Spare cells and metal-only changes
----------------------------------

From release 1.2 the base layers of both levels hold spare cells in islands (RSU floorplan and clocking, section Spare cells), so that a change of function can be made in metal on the released base layers. Each slice carries the slice's islands, so the unit as a whole has the following spare capacity, all of it unused in the layouts of 1.2.

==============================  ==================  ================  =======================
Cell                            Slice (41 islands)  Top (23 islands)  Unit (4 slices and top)
==============================  ==================  ================  =======================
scan flip-flop (SDFHx1)         82                  46                374
clock gate (ICGx1)              41                  23                187
NAND2                           82                  46                374
NOR2                            82                  46                374
inverter (INVx1)                82                  46                374
buffer (BUFx2)                  41                  23                187
hold buffer (HB1xp67)           82                  46                374
AOI22, OAI22, AO22, XOR2        41 of each          23 of each        187 of each
tie-low, tie-high               41 of each          23 of each        187 of each
==============================  ==================  ================  =======================

The AO22 with an inverter stands for a multiplexer, which the kit lacks.

A change inside the slice is made the same way on the slice's database, and all four instances take it with the slice's new views and GDS. A metal-only change is made in this order, as the ECO of the top was made on the layouts of commit b54745a, whose scripts, patch and sign-off configuration stay in the tree and run at that commit (run record Configuration pins at idle, a metal-only ECO):

1. The RTL change and its test stand as a patch in ``eco/``, which make applies to a copy of rtl/ under ``build/eco``. The released RTL and scripts are not changed, so ``make flow`` still builds the released base.
2. The patched RTL is synthesized as the reference of the proof and of the sign-off's ``equiv``.
3. An ECO script on the base's final database connects spare cells of the nearest island by query, with no cell added, removed, moved or resized. A new flip-flop takes its clock from the nearest leaf of the free ``clk`` tree and joins a chain between two neighbours on that leaf, never inside a synchronizer, through the island's hold buffers.
4. Every other net's wire is held as special wire, only the changed nets are routed, and their routes are spliced into the layout, which is checked whole. M8 and M9 are not touched.
5. The ECO'd netlist is proved against the patched RTL, with the new register named to the proof by its RTL name, and the ECO's own sign-off configuration (``signoff/rsu_eco.toml``) holds the layout to the base with its ``[frozen]`` table (base layers, pins, outline, clock tree with the new sink excepted) and to no more than the changed nets rerouted.

Outline and pin map
-------------------

The origin is the lower-left corner of the unit in R0. The positions are the centres of the pins along their edge, taken from the routed unit's DEF. Buses run in bit order from bit 0, in the direction given.

=====  =================================================================================  ====================  ======  =========
Edge   Ports                                                                              From, to (um)         Layers  Bit 0 at
=====  =================================================================================  ====================  ======  =========
south  ``smp0_req_valid``, ``smp0_req``, ``smp0_rsp``                                     x 196.140 to 207.420  M5, M7  west end
south  ``smp1_req_valid``, ``smp1_req``, ``smp1_rsp``                                     x 207.504 to 218.768  M5, M7  west end
south  ``smp2_req_valid``, ``smp2_req``, ``smp2_rsp``                                     x 218.796 to 230.076  M5, M7  west end
south  ``smp3_req_valid``, ``smp3_req``, ``smp3_rsp``                                     x 230.160 to 241.424  M5, M7  west end
north  ``scan_in``                                                                        x 207.996 to 210.256  M5, M7  east end
north  ``scan_en``                                                                        x 210.300             M5
north  ``win_data``, ``win_last``, ``win_valid``, ``win_ready``                           x 210.384 to 218.704  M5, M7  east end
north  ``rst_n``                                                                          x 218.748             M5
north  ``clk``                                                                            x 218.832             M7
north  ``sol_ready``, ``sol_valid``, ``sol_last``, ``sol_data``                           x 218.892 to 235.404  M5, M7  west end
north  ``scan_out``                                                                       x 235.472 to 237.708  M5, M7  west end
west   ``pclk``, ``presetn``, APB control, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``  y 193.356 to 199.116  M4, M6  south end
east   none
=====  =================================================================================  ====================  ======  =========

Within each sample set the order from west to east is ``smpN_req_valid``, ``smpN_req`` and ``smpN_rsp``. The sets are in slice order, so ``smp1`` (the north-west slice) is second from the west. On the north edge the window group runs west from the clock in the order ``rst_n``, ``win_ready``, ``win_valid``, ``win_last``, ``win_data``, ``scan_en``, ``scan_in``, and the solver group runs east in the order ``sol_ready``, ``sol_valid``, ``sol_last``, ``sol_data``, ``scan_out``. On the west edge the order from south to north is ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``. The APB pins lie in the 8.130 um channel between the west slices, which runs from y = 191.934 um to 200.064 um.

Supply
------

The unit has one supply pair, ``VDD`` and ``VSS``. The chip connects to the unit's M9 mesh, whose stripes are 1.6 um wide and 21.6 um apart for each net.

===  ==========================  =====  ====================
Net  M9 stripe centres, x (um)   Count  From, to, y (um)
===  ==========================  =====  ====================
VSS  5.4 + 21.6k, k = 0 to 19    20     4.6 to 390.84
VDD  16.2 + 21.6k, k = 0 to 19   20     0.9 to 384.2
===  ==========================  =====  ====================

The M9 stripes end at the outermost M8 stripes of their net. The M8 mesh below runs over the full width with the same pitch, 18 stripes of each net, VSS at y = 5.4 + 21.6k um and VDD at y = 16.2 + 21.6k um (k = 0 to 17), and one more VSS stripe runs along the north band at y = 390.04 um. One more VDD stripe runs along the south band at y = 1.7 um (release 1.1), and the VDD M9 stripes reach down to it, so they start at y = 0.9 um. In release 1.0 that stripe was missing from the layout and the VDD stripes started at y = 15.4 um. Every supply shape of the 1.0 abstract lies inside a supply pin of the 1.1 abstract, which the hand-off check holds (RSU floorplan and clocking, section Layers and power grid).

The supply pins of the abstract are these M9 stripes (section Hand-off views).

The chip must supply the unit's power, which the top's sign-off power analysis puts at 183.13 mW on the testbench's workload at the typical corner, 43.24 mW for each slice, as the slice's own sign-off run gives it, and 10.19 mW for the spine and bands (release run at commit 95d5000). An idle unit, with both clocks running after reset and no window loaded, draws 133.7 mW by the project's own analysis with the same method. The specification's fixed SRAM allowance is 96 mW of each figure (2.0 mW for each 256x64 or 64x256 macro and 3.0 mW for each 256x128), and without it the unit draws 87.1 mW on the workload and 37.7 mW at idle. Release 1.0 drew 425.39 mW and 403.34 mW. The figures leave out glitch power, because the activity comes from simulations without cell delays, and the SRAMs' share is an estimate.

The unit's static IR-drop analysis takes its supply at the M9 stripes, and the specification's 3% counts from there down, 1% for the slice and 2% for the top. The chip's own drop above the stripes is outside that share. In the release run at commit 95d5000 the slice's sign-off reads 0.469% on VDD and 0.467% on VSS. The top's sign-off reads 1.826% on VDD and 1.911% on VSS. It takes each slice's whole current at a single node of the slice's supply terminal, so its figure is that of one via stack and errs high. The project's own analysis of the top, which spreads each slice's current over the 306 to 323 via arrays that feed it, reads 0.928% on VDD and 1.051% on VSS (RSU project checks, section IR drop of the top). Both are within the top's 2%, and with the slice's own drop the worst path from an M9 stripe to a slice cell comes to about 1.5%, half of the specification's 3%.

Design rules
------------

The sign-off's drc check ran the kit's deck on the merged GDS of each level in the release run at commit 95d5000, over a sample of windows (80 of the slice's 399, 352 of its 1,760 at the top). The SRAMs are empty cells in the GDS, and the slice's check took them as their LEF pins. The check judges no rule class beyond those that the kit's stock blocks break as well, and it found no marker outside those classes at either level. A chip-level run of the deck will report these classes inside the unit's outline, and the chip must waive them there as it does for stock blocks.

===================  ==============  ==============
Rule class           Slice markers   Top markers
===================  ==============  ==============
``V4.M5.AUX.2``      10,852          46,678
``V7.M8.AUX.2``      0               45,502
``V5.M6.AUX.2``      9,000           39,126
``V2.M3.AUX.2``      5,278           20,270
``M1.S.2``           5,615           19,804
``LIG.S.4-5``        5,397           18,756
``V6.M7.AUX.2``      0               16,372
``M4.S.5``           1,673           6,690
``M5.S.5``           470             2,269
``V0.S.1``           128             335
``LIG.LISD.S.7``     192             168
``M4.S.3``           27              113
``M4.S.4``           15              55
``GATE.S.1``         0               22
``GATE.ACTIVE.S.4``  0               2
total                38,647          216,162
===================  ==============  ==============

The counts cover only the windows that the deck ran on.

Clock
-----

``clk`` enters at the north edge on M7, one track east of the spine's centre line. Its insertion delay is measured flat from that pin to every flip-flop and SRAM of the unit. The chip balances the unit against the pyramid cache and the solver, so it needs the measured insertion at both corners.

======================================================  ==============================  =======================
Figure                                                  Limit or target                 Measured (ps)
======================================================  ==============================  =======================
insertion, slow corner, every flip-flop and SRAM        at most 650 ps, 540 ps planned  339.5 to 398.3
skew, slow corner                                       at most 120 ps, 80 ps target    58.7
mean insertion, slow corner, every flip-flop and SRAM                                   373.5
mean insertion, slow corner, spine registers                                            384.5
insertion, fast corner                                                                  227.1 to 266.7
skew, fast corner                                                                       39.7
mean insertion, fast corner, every flip-flop and SRAM                                   247.9
mean insertion, fast corner, spine registers                                            253.0
======================================================  ==============================  =======================

The figures come from the flat timing check of the release run at commit 95d5000, with both levels' extracted parasitics, over 88,503 sinks on ``clk``. They include about 5 ps of the driving cell that the constraints place on the clock port, and none of the SRAMs' internal clock paths.

``pclk`` enters on the west edge and has a small tree of its own, with 85.8 to 101.7 ps of insertion at the slow corner in the top's own timing after routing (final stage report of the same run). It has no insertion target. The unit treats ``clk`` and ``pclk`` as asynchronous.

Port budgets
------------

The budgets count from the mean clock arrival at the unit's registers. The chip must clock its own registers at the unit's ports to that arrival, so that the budgets hold once the unit is placed. The chip context check of the release run at commit 95d5000 takes it from the timing views as 361.1 ps at SS and 243.8 ps at FF on ``clk``, and 85.1 ps and 60.7 ps on ``pclk`` (section Chip context), and meets every budget there. Every input is driven by a BUFx4 in the constraints, clocks included, and every output is loaded with 5 fF. Clock uncertainty is 30 ps for setup and 8 ps for hold, with a 5% derate either way.

=========================================================================================  =====  ================  =================
Ports                                                                                      Clock  Input delay (ps)  Output delay (ps)
=========================================================================================  =====  ================  =================
``rst_n``, ``win_valid``, ``win_data``, ``win_last``                                       clk    0 to 450
``win_ready``                                                                              clk                      0 to 450
``sol_ready``                                                                              clk    0 to 450
``sol_valid``, ``sol_data``, ``sol_last``                                                  clk                      0 to 450
``smpN_req_valid``, ``smpN_req``                                                           clk                      0 to 330
``smpN_rsp``                                                                               clk    0 to 360
``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``  pclk   0 to 2,500
``apb_prdata``, ``apb_pready``, ``apb_pslverr``                                            pclk                     0 to 2,500
``scan_en``, ``scan_in[34:0]``                                                             clk    0 to 450
``scan_out[34:0]``                                                                         clk                      0 to 450
``scan_in[35]``                                                                            pclk   0 to 2,500
``scan_out[35]``                                                                           pclk                     0 to 2,500
=========================================================================================  =====  ================  =================

The first number of each range is the minimum delay and the second the maximum. For an input, the chip may take up to the maximum of the period from the mean clock arrival, and its data must not change before the minimum. For an output, the unit delivers its data with the maximum left for the chip's wire and setup.

The budgets apply in functional mode, and in shift mode, where both clocks run at 10 ns with the same port delays. In functional mode ``scan_en`` is held low, and the scan ports keep only their hold checks, because nothing that enters at ``scan_in`` reaches a register and ``scan_out`` has no meaning. ``presetn`` also reaches the ``clk`` side through a synchronizer, and that path is bounded to its 2,500 ps input delay plus one ``clk`` period.

The sample ports need a response exactly four cycles after each request at the unit's pins (RSU interface, section Sample ports), and the budgets above cover only the unit's share of each of those cycles.

Resets
------

The chip must keep these rules. The behaviour behind them is given in the RSU interface, section Resets.

- ``rst_n`` may be asserted asynchronously. Its release is synchronized inside the unit, so the chip needs no synchronizer of its own. ``rst_n`` must stay low for at least eight ``clk`` cycles with ``clk`` running.
- ``presetn`` must be synchronous to ``pclk``, as the APB protocol requires, and must stay low for at least one ``pclk`` cycle. It is timed with the APB inputs.
- The window source and the solver must be reset by the same ``rst_n`` as the unit, so that both streams restart at a packet boundary.
- Both resets must be applied at power-up, in either order, and again after a scan test.

Scan
----

=====  =======  ======  =====  ===========================================================
Mode   scan_en  clk     pclk   Use
=====  =======  ======  =====  ===========================================================
func   low      909 ps  5 ns   functional operation, and capture cycles during a scan test
shift  high     10 ns   10 ns  shifting the chains
=====  =======  ======  =====  ===========================================================

Every chain runs from a ``scan_in`` bit to the ``scan_out`` bit of the same number. The lengths are those that the scan shift simulation of the release run at commit 95d5000 traced.

==========  ===============  =====  ==================
Bits        Chains           Clock  Flip-flops a chain
==========  ===============  =====  ==================
8i to 8i+7  slice i, 0 to 3  clk    2,585 to 2,586
32 to 34    spine            clk    1,911 to 1,912
35          spine            pclk   82
==========  ===============  =====  ==================

The longest chain sets the shift time, 2,586 cycles or 25.9 us for each load at 10 ns. Both clocks must be pulsed while the chains shift, because bit 35 shifts on ``pclk``. The unit's clock gates (one in front of each SRAM's clock pin, 316 in each slice and 47 in the spine in all) are opened by ``scan_en`` during shift, so every chain and every macro is clocked in shift mode. In functional operation ``scan_en`` must be held low and every ``scan_in`` bit driven to a fixed level, since the chain inputs keep their hold checks in every mode.

Shift timing across both levels passes with 6,759.5 ps of setup slack at the slow corner and 5.6 ps of hold slack at the fast corner in the flat check of the release run at commit 95d5000. The scan pins run straight between the unit's scan ports and the slices, with no spine register between, so the slice gives each of its scan pins 4,500 ps of the 10 ns shift cycle as its budget. The flat check meets those budgets in all four contexts with at least 43.6 ps to spare (a minimum delay at the scan inputs of ``u_slice1`` at FF).
