RSU releases
============

The RSU is released by commit. Each release is built from its commit with the installed tools, and no netlist, layout, GDS, SPEF or log is committed. Release 1.2, in preparation, adds spare cells to the base layers, the configuration pins' idle flag and three RTL repairs. Release 1.1 is the unit's power recovery, and release 1.0 the first hand-off.

Release 1.2, in preparation
---------------------------

Release 1.2 is release 1.1's design with spare-cell islands in the base layers of both levels (RSU floorplan and clocking, section Spare cells), the configuration pins' flag ``cfg_stale`` in the register block, and three repairs of the RTL: STATUS bit 6 shows a held drain and the release of a held start, a pair packet that ends after an entry's low half writes that half with the entry's old high half, and the image-space sums are formed to 2^-8 of their unit (run record RTL repairs and new layouts of both levels). The outlines, pin map and abstract of 1.0 are kept. ``cfg_stale`` was first made as a metal-only ECO on the base layers of commit b54745a (run record Configuration pins at idle, a metal-only ECO). The repairs widen the slice's front end, which no metal change could carry, so both levels were laid out again with the flag in their RTL, and the ECO's scripts, patch and sign-off configuration stay in the tree for the layouts of b54745a. The figures below come from this work's build folder (layouts of commit e1c56b8, built at THREADS=6). The release runs from a clean checkout (``.ci/run``, ``make signoff`` and ``make handoff``) have not been made, so 1.2 is not released.

Changes from 1.1
~~~~~~~~~~~~~~~~

==================  ==================================================================================
Item                Change
==================  ==================================================================================
RTL                 ``cfg_stale`` in ``rsu_regs``; STATUS bit 6 is a held start, a held drain or a
                    command on its way to the slices; each pair low half reads its entry and writes
                    it whole in the next cycle; gradients with 16 fractional bits, the exact residual
                    and sums with 16 fractional bits in 50 bits
flow                a spare-cell stage at both levels, the top's tree stage given only gate outputs
                    with loads, the top's threshold-voltage floor at 45 ps, a hold repair stage on
                    the slice's routed database, each SRAM gate hung where its arrival comes nearest
                    the registers' mean, the top's post-route hold repair held to the slices'
                    minimum-delay budget, and every top stage rerun when the slice's views change
constraints         the slice's outputs keep their slew at 220 ps
testbench           runs ``packet_edges`` and ``precision``
checks              ``make test-sums-bound`` and its fault; ``make test-configuration-pins`` and
                    ``-first``; ``make check-idle-register-file``; spares set aside by name and
                    count in the threshold-voltage stage, floorplan check and scan tracer, with
                    ``make test-spare-faults``; the floorplan check's starting utilization measured
                    from the netlist; ``make spare-report-slice`` and ``-top``; ``make
                    check-sdc-readback``
==================  ==================================================================================

Results of 1.2
~~~~~~~~~~~~~~

Both levels were built in this work's build folder to the layouts of commit e1c56b8 and signed off there with ``--record``. Flat timing, the scan and four-state simulations, the IR check, the floorplan, hand-off, read-back and chip context checks, the idle power and the configuration pins' test ran on the same layouts (run record RTL repairs and new layouts of both levels).

==========================================  ==============================  ==============================
Check or figure                             1.1, at commit 95d5000          1.2, layouts of e1c56b8
==========================================  ==============================  ==============================
slice, whole sign-off                       SIGNOFF PASS with               SIGNOFF PASS, 28 checks passed
                                            ``--release``, 29 checks
top, whole sign-off                         SIGNOFF PASS with               SIGNOFF PASS, 29 checks passed
                                            ``--release``, 30 checks
slice setup at SS, hold at FF               +24.5 ps, +6.0 ps               +20.9 ps, +7.8 ps
top setup at SS, hold at FF                 +24.8 ps, +9.9 ps               +57.2 ps, +6.3 ps
flat setup and hold, both modes             +17.0 ps, +5.6 ps;              +3.4 ps, +5.4 ps;
                                            shift +6,759.5 ps, +5.6 ps      shift +6,730.2 ps, +5.4 ps
flat insertion, SS and FF                   398.3 ps, 266.7 ps              435.5 ps, 296.6 ps
flat skew, SS and FF                        58.7 ps, 39.7 ps                94.1 ps, 72.7 ps
slice budgets, four contexts                64 of 64, least +89.6 ps and    64 of 64, least +69.5 ps and
                                            +31.2 ps                        +2.8 ps
unit power, workload                        183.13 mW                       184.36 mW
unit power, idle                            133.72 mW                       133.12 mW
register file power, idle                   1.175 mW                        0.293 mW (at most 0.40)
top IR drop, sign-off                       1.826%, 1.911%                  1.842%, 1.929%
top IR drop, own check                      0.928%, 1.051%                  0.846%, 0.990%
slice cells at synthesis, routed            75,415; 88,718                  80,991; 98,474 with 738 spares
top cells routed                            25,239                          26,909 with 414 spares
SLVT share, slice and top                   3.6%, 2.3%                      4.1%, 2.5%
mutants, slice and top                      27 and 19; 28 and 17            28 and 19; 29 and 17
coverage, top                               99.46%, 98.42%                  99.53%, 98.54%
lane cycles, one to five lanes              1,097 at one lane; 1,112 and    1,097, 1,112, 1,524, 1,124,
                                            1,124 at two and four           1,325
image-space sums, worst of 15 against       not checked                     0.134 x 2^-8 (Srr)
exact
scan shift, four-state reset                8 and 36 chains; 15 of 15       8 and 36 chains; 15 of 15
hand-off views, chip context                27 of 27; CHIP CONTEXT PASS     27 of 27; CHIP CONTEXT PASS
constraints read back                       not repeated                    same slacks in both modes
                                                                            (func +46.2 ps, +34.6 ps)
==========================================  ==============================  ==============================

Open in 1.2
~~~~~~~~~~~

- The release runs from a clean checkout have not been made.
- Lane cycles at three and five lanes, 1,524 and 1,325 against 1,126, where the odd lane has no partner for the paired word updates. The design is built with one lane, which meets the limit (run record Lane counts one to five).
- ``floorplan.slice.starting-utilization``: 59.6% at 1.0's outline against 62%, listed with its reason (signoff/pending).
- ``floorplan.top.spine-logic-utilization``: 27.5% with the spares.
- No clock gate is cloned, as in 1.1.

Known weaknesses of 1.2
~~~~~~~~~~~~~~~~~~~~~~~

- Flat timing keeps +3.4 ps of setup and +5.4 ps of hold, and the least minimum-delay budget margin is +2.8 ps (u_slice2's outputs at SS). The unit's skew at SS is 94.1 ps, inside the specification's 120 ps but over the plan's 80 ps, with the slices' SRAMs now hung where their arrival comes nearest the registers' mean. The spine's registers arrive about 30 ps after the slices' mean at SS.
- The top's post-route hold repair takes the slices' early cell delays at 0.6, a factor derived at SS, so it pads more than the budget needs at FF.
- The slice's hold repair after routing routes 3,479 nets again for a worst hold of +3.0 ps before it, and the top's 2,257 (flow logs of 5_2_eco).
- The ``scene`` case of the ``precision`` run failed the RTL before the repair by only 1.3 times its tolerance, and Srr reaches no output, so the sums' precision rests mainly on the probes and on ``make test-sums-bound``.
- Mutant survivors slice 33 and top 16 of the repaired RTL's draw have no analysis yet (RSU verification, section Results).
- The unit's port registers stay where the placer puts them, up to 174 um from their pins.
- Timing through the SRAMs rests on a typical-only model, so it is an estimate at every corner. SRAM power is the specification's fixed allowance plus the Liberty figure, also an estimate.
- The idle figures count ``u_slice0``'s activity four times, from one seed and a simulation without delays.
- The sign-off's DRC runs on a sample of windows, and the SRAMs are empty cells in the GDS.
- The chip context check places, routes and times the hand-off views in a chip of flip-flops, but without a power grid or a chip clock tree, and in functional mode only (RSU integration notes, section Chip context).

Release 1.1
-----------

Release 1.1 is commit 95d5000. It is release 1.0's design with clock gates in the RTL, clock trees built through them at both levels, and a threshold-voltage recovery stage on each routed database. The outlines, the pin map and the abstract are those of 1.0. The layouts and figures below come from a clean rebuild of commit 95d5000 (run record Clean rebuild and release runs of 1.1). Both levels are signed off. The slice's and the top's ``--release`` runs ended SIGNOFF PASS, and the project's own checks passed on the same layouts, apart from the spine's starting utilization, which is listed as open.

Later commits change only the documents, the run records, the wording of a row in signoff/pending, and two make rules that neither the flow nor the sign-off reads (``make gate-spread`` and the cloning trial ``make clone-trial-slice``).

Changes from 1.0
~~~~~~~~~~~~~~~~

==================  ==================================================================================
Item                Change
==================  ==================================================================================
RTL                 clock gates behind the wrapper ``rsu_clock_gate`` (316 in each slice and 47 in the
                    spine), each SRAM's clock gated by its chip enable, hold multiplexers removed
                    behind the gates (run record Clock gating and threshold-voltage recovery)
flow                outlines fixed at 1.0's, each SRAM's gate in place of a leaf buffer of the slice's
                    tree, the top's gated trees built ahead of its branches, hold repair in the top's
                    routed ECO, threshold-voltage recovery at both levels, the south band's M8 VDD
                    stripe (RSU floorplan and clocking, section Layers and power grid)
checks              scan tracing through clock gates, the hand-off check against 1.0's pin map and
                    abstract, the idle bench and the power breakdown (``make power-idle``,
                    ``make power-breakdown``)
==================  ==================================================================================

Results
~~~~~~~

==========================================  ==============================  ==============================
Check or figure                             1.0, at commit dea207f          1.1, at commit 95d5000
==========================================  ==============================  ==============================
continuous integration (``.ci/run``)        passed, 53 minutes              passed, 53 minutes
slice, whole sign-off                       SIGNOFF PASS, 28 checks;        SIGNOFF PASS with
                                            ``--release`` PASS, 29          ``--release``, 29 checks
top, whole sign-off                         SIGNOFF OPEN, ``ir`` open;      SIGNOFF PASS with
                                            ``--release`` FAIL on ``ir``    ``--release``, 30 checks
slice setup at SS, hold at FF               +50.2 ps, +7.2 ps               +24.5 ps, +6.0 ps
top setup at SS, hold at FF                 +75.2 ps, +10.1 ps              +24.8 ps, +9.9 ps
flat setup and hold, both modes             +36.5 ps, +7.3 ps;              +17.0 ps, +5.6 ps;
                                            shift +6,832.2 ps, +7.3 ps      shift +6,759.5 ps, +5.6 ps
flat insertion, SS and FF                   364.2 ps, 245.2 ps              398.3 ps, 266.7 ps
flat skew, SS and FF                        32.9 ps, 26.4 ps                58.7 ps, 39.7 ps
slice budgets, four contexts                64 of 64, least +117.8 ps and   64 of 64, least +89.6 ps and
                                            +33.7 ps                        +31.2 ps
unit power, workload                        425.39 mW                       183.13 mW (target 340)
unit power, idle                            403.34 mW                       133.72 mW (target 161.3)
slice and spine power, workload             102.20 mW, 16.59 mW             43.24 mW, 10.19 mW
slice IR drop, VDD and VSS                  0.498%, 0.506%                  0.469%, 0.467%
top IR drop, sign-off                       4.335%, 4.517% (open, tool)     1.826%, 1.911%
top IR drop, own check                      1.563%, 0.963%                  0.928%, 1.051%
slice cells, synthesis and routed           95,135 and 105,904              75,415 and 88,718
spine cells, synthesis and routed           15,253 and 25,480               11,338 and 25,239
slice and top cell area                     16,228 um2, 3,940 um2           14,851 um2, 3,785 um2
slice utilization, start and routed         62%, 69.0%                      57.4%, 65.4%
SLVT share, slice and top                   8.3%, 4.2%                      3.6%, 2.3%
slice cell leakage at TT, SS                142.5 uW, not measured          114.6 uW, 851.9 uW
scan shift, four-state reset                8 and 36 chains; 15 of 15       8 and 36 chains; 15 of 15
floorplan and SLVT                          all but the spine (open)        all but the spine (open)
hand-off views, chip context                22 of 22; CHIP CONTEXT PASS     27 of 27; CHIP CONTEXT PASS
==========================================  ==============================  ==============================

The 1.1 figures come from the whole sign-off and own checks of the run record Clean rebuild and release runs of 1.1, the power by unit from ``make power-breakdown`` and ``make power-idle`` on that run's inputs, and the leakage from the recovery stage's reports with the flow's parasitics (run record Clock gating and threshold-voltage recovery). The 1.0 figures come from the run record Clean rebuild and release runs of 1.0 and Power by unit in release 1.0.

Power by group
~~~~~~~~~~~~~~

Power in mW at TT, for one slice, from ``make power-breakdown`` and ``make power-idle`` on the inputs of each release's whole sign-off run. The workload is the testbench's ``workload`` run, and idle is the unit with both clocks running after reset and no window loaded (``tests/idle``).

==========================  ============  ============  ============  ============
Group, one slice            1.0 workload  1.1 workload  1.0 idle      1.1 idle
==========================  ============  ============  ============  ============
clock network               12.00         4.16          12.00         3.60
register clock pins         26.32         3.66          27.77         2.86
register data               1.24          2.05          0.01          0.01
combinational logic         4.43          3.83          0.01          0.02
SRAM Liberty                32.65         4.00          32.55         0.00
SRAM fixed allowance        24.00         24.00         24.00         24.00
leakage                     1.57          1.54          1.60          1.55
total                       102.20        43.24         97.94         32.04
==========================  ============  ============  ============  ============

=================================  ============  ============  ============  ============
Level                              1.0 workload  1.1 workload  1.0 idle      1.1 idle
=================================  ============  ============  ============  ============
spine and port bands               16.59         10.19         11.55         5.57
unit                               425.39        183.13        403.34        133.72
unit, without the SRAM allowance   329.39        87.13         307.34        37.72
=================================  ============  ============  ============  ============

The power of each slice unit and spine unit is in the run record Clean rebuild and release runs of 1.1. The register clock pins fall by seven times and the SRAMs' Liberty power by eight. Register data rose from 1.24 to 2.05 mW in the workload, and the operand file's share went from 0.01 to 0.97 mW, more than the whole rise, while other units fell slightly. Its flip-flops lost their hold multiplexers, and their data pins are likely to follow the write-back data while their gates are closed. That cause is inferred from the breakdown and was not traced.

Closed in 1.1
~~~~~~~~~~~~~

- The findings on 1.0: the integration notes' scan section now describes the unit's real clock gates, 1.0 and 1.1 are named by commit, and the south band's M8 VDD stripe is in the layout. The grid generator drops a stripe that lies within 2.0 um of an M8 stripe defined before it, and the stripe now lies at y = 1.7 um.
- Unit power at most 340 mW on the workload and idle power at most 40% of 1.0's, both met.
- The sign-off command's IR drop of the top passes at the gated slice's power, so its ``tool:`` rows are gone.
- The unit keeps 1.0's outline, pin positions and abstract, which the hand-off check holds.

Open in 1.1
~~~~~~~~~~~

================================================  ==============================  ================================================
Item                                              Best figure                     Cause
================================================  ==============================  ================================================
``floorplan.top.spine-logic-utilization``         27.1% of the spine strip,       the spine's width is set by the vertical routing
(the project's floorplan check)                   against a 66% start             through its north half, which a 15 um spine could
                                                                                  not carry in three attempts, and its logic is well
                                                                                  under the estimate
clock gates cloned by placement cluster           none cloned; 149 of the         a trial at the slice's tree stage raised skew and
                                                  slice's 316 gates have a        doubled the free tree, whose buffers toggle in
                                                  register over 50 um away        every cycle (run record Clock gates cloned by
                                                                                  placement cluster)
================================================  ==============================  ================================================

Known weaknesses of 1.1
~~~~~~~~~~~~~~~~~~~~~~~

- Setup keeps about +20 ps in each level's flow after threshold-voltage recovery, +24.5 ps (slice) and +24.8 ps (top) at sign-off, and +17.0 ps flat, against +36.5 ps flat in 1.0.
- No clock gate is cloned. The slice's farthest register lies 121.2 um from its gate and the spine's 157.1 um.
- Flat hold slack is +5.6 ps at FF, inside the slices.
- The reachable survivors of the mutant draw on the gated RTL are caught by unit tests that the sign-off's mutant check does not run (RSU verification, section Results).
- Timing through the SRAMs rests on a typical-only model, so it is an estimate at every corner, and SRAM power is the specification's fixed allowance plus the Liberty figure, also an estimate. The allowance is 96 mW of the unit's workload power and nearly all of its idle power.
- The idle figure counts ``u_slice0``'s activity four times, from one seed and without delays.
- The sign-off's DRC runs on a sample of windows, and the SRAMs are empty cells in the GDS.
- The unit's port registers lie up to 174 um from their pins, as in 1.0.
- The chip context check has no power grid, no chip clock tree and no shift mode.
- A top stage called alone before the slice has written its views is built against stand-in views and gives another layout. ``make flow``, ``make signoff`` and ``make handoff`` build the top in a call of their own.

Release 1.0
-----------

Release 1.0 of the RSU is commit 9f77ead, and its layouts and figures are those of commit dea207f. It holds the design at one FP32 lane a slice, the scripts that build both levels from RTL to GDS, and the make rules that write the hand-off views. The slice is signed off. The unit is not signed off, because the sign-off command's static IR-drop check of the top stays open as a fault of the command, and the spine's starting utilization is a listed miss of the project's floorplan check.

The release was rebuilt from a clean checkout of commit dea207f (run record Clean rebuild and release runs of 1.0). Commit 9f77ead differs from it only in the README, the documents, runs/, the reasons given in signoff/pending, the flat timing check's bad input and the make rule of the hand-off views, which now runs the flow in a call of its own first. Its layouts are those of that run, and ``make handoff`` in a clean checkout of commit a10751e wrote views equal to the run's, file for file, except for the dates in the GDS records.

Contents of 1.0
~~~~~~~~~~~~~~~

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

No netlist, layout, GDS, SPEF or log is committed. Every view is rebuilt from commit 9f77ead with the installed tools. On the machine that built release 1.1, ``make flow THREADS=6`` in a clean checkout of commit 9f77ead built both levels again in 15 minutes and passed the flow gate, with its recorded figures: the slice at +36.5 ps and +4.3 ps with 105,904 cells after routing, and the top at +64.0 ps and +10.2 ps with 25,480 cells after its repair (run record Clean rebuild and release runs of 1.1). Its sign-off was not run again.

Results of 1.0
~~~~~~~~~~~~~~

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

Closed in 1.0
~~~~~~~~~~~~~

- Lane count: one lane a slice, from trial synthesis of the whole slice at one, two and four lanes. One lane comes nearest the 68,000-cell estimate (95,135 cells) and retires a four-target point in 1,097 lane cycles against the limit of 1,126.
- Size against the estimates: the slice's and the spine's cells, unit by unit, stand in the specification, section Size and throughput.
- A third spine width was tried and judged at global route. It did not route, so the width stays at 18 um with its miss listed.
- The unit's port registers stay where the placer puts them. Seven trials that moved them to their pins failed to route, and the run record A third spine width, and the unit's port registers gives the reason.
- Both levels passed their whole sign-off on the final layouts as stated above, and every own check passed on the same layouts.
- The hand-off views are built by ``make handoff``, checked against each other and the layout, and placed, routed and timed in a small chip with the unit unchanged.

Open in 1.0
~~~~~~~~~~~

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

Known weaknesses of 1.0
~~~~~~~~~~~~~~~~~~~~~~~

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
