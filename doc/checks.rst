RSU project checks
==================

The project's own checks stand beside the sign-off command. The equivalence check proves the last layout netlist of each level equal to the RTL. The scan shift simulation passes a pattern through every scan chain of each level. The four-state reset simulation starts the RTL top from an unknown state and looks for unknown outputs once the resets have acted. The flat timing check times both levels as one design, with the clock insertion and skew from the unit's ``clk`` pin and the slice's port budgets in all four placed contexts. The IR-drop check of the top spreads each slice's power over the vias that feed it. The floorplan check holds each placed level to the floorplan, scan and SLVT targets, the hand-off check holds the unit's views to each other, the chip context check places, routes and times them in a chip of its own, and the flow gate holds each layout run to what continuous integration requires. Each is a make target, and each fails the target on any result other than a pass, including a check that can't run.

======================================  =========================================================  ================================
Target                                  Checks                                                     Results
======================================  =========================================================  ================================
``make equiv-slice``                    slice netlist against the slice RTL                        ``build/checks/equiv/rsu_slice``
``make equiv-top``                      top netlist against the top RTL                            ``build/checks/equiv/rsu``
``make ci-equiv``                       the two above, after the CI flow                           as above
``make scan-sim-slice``                 the eight chains of the slice                              ``build/checks/scan/rsu_slice``
``make scan-sim-top``                   the 36 chains at the top                                   ``build/checks/scan/rsu``
``make scan-sim``                       both levels                                                as above
``make xprop-sim``                      unknown outputs of the RTL after reset                     ``build/checks/xprop``
``make flat-timing``                    both levels timed flat, clock tree, slice budgets          ``build/flat``
``make ir-top``                         static IR drop of the top                                  ``build/checks/ir``
``make check-floorplan-slice``          placed slice against the floorplan, scan and SLVT targets  printed
``make check-floorplan-top``            placed top against the same targets                        printed
``make check-handoff``                  the hand-off views against each other and the layout       printed
``make check-chip-context``             the hand-off views placed, routed and timed in a chip      ``build/chip-context``
``make check-chip-context-bad``         the chip context check on two bad inputs                   ``build/chip-context/bad``
``scripts/flow_gate.py``                the flow's gate reports of both levels                     printed
``make spare-report-slice``             the slice's spare islands, their cells and reach           ``reports/spares.rpt``
``make spare-report-top``               the top's spare islands                                    ``reports/spares.rpt``
``make test-spare-faults``              the own checks on a register planted like a spare          ``build/spare-faults``
``make test-configuration-pins``        configuration pins against the block without cfg_stale     ``build/config_pins/test``
``make test-configuration-pins-first``  the same test, which must fail on the first version        ``build/config_pins/first``
``make test-sums-bound``                the residual unit's 15 sums against their exact values     ``build/sums``
``make test-sums-bound-fault``          the same check, which must fail on a deliberate fault      ``build/sums/fault``
``make check-sdc-readback``             written constraints against the source ones, by slack      ``build/handoff/readback``
``make check-idle-register-file``       the register file's idle power, at most 0.40 mW            printed
======================================  =========================================================  ================================

Spare cells are set aside by name where a check meets them. The threshold-voltage stage skips them and requires the clock pins without a clock to be exactly those of the spare flip-flops placed. The floorplan check and the scan tracer set aside spare flip-flops outside every chain and require exactly two in each island, so that a spare used by an ECO counts as a chain member. The flow gate and flat timing never meet a spare, whose inputs are constants, and the chip context check reads only the unit's views. ``make test-spare-faults`` plants a register left unclocked and one tied like a spare under its own name in a copy of the slice's layout, and each check above must fail on them. The metal-only ECO of commit b54745a (``make equiv-eco``, ``make test-eco``, ``make check-eco-idle``) runs at that commit, whose layouts are its base.

Every target uses ``THREADS`` threads (4 by default), except the chip context check, which uses ``CHIP_THREADS`` (4).

Layout netlist
--------------

The equivalence and scan checks read the netlist of the furthest layout stage of their level, taken in the order ``final``, ``5_route``, ``4_cts``, ``3_place``, so a netlist always has its chains stitched. A database whose stage stamp is newer than the database itself was not rebuilt after its inputs changed, and is passed over with a note. Dates between stages mean nothing here, because a stage reruns only when the content of its inputs changes. The stage that was used is printed. The netlist is written from the database without fill, tap and decap cells.

Equivalence
-----------

The reference is a flat word-level netlist written from the RTL by synthesis, with nothing optimized. At the slice the SRAM macros are compared at their pins. At the top the four slices are black boxes, also compared at their pins, and the slice's own proof covers their inside. The synthesis stages of the level guide the search.

==============================  ==================================================================
Setting                         Value
==============================  ==================================================================
clocks                          ``clk`` at the slice, ``clk`` and ``pclk`` at the top
scan                            ``scan_en`` held at 0, ``scan_out`` removed from both designs
registers                       free: every power-up state of the netlist must act as one of the RTL
control rule                    on at the slice, off at the top because it has two clocks
unknown values of the RTL       free, or don't care where the reference holds an x
time budget                     ``EQUIV_WALL`` seconds, 3,600 by default
==============================  ==================================================================

Only a proof of equivalence passes. A difference fails, and so does a run that ends with no answer, which can hide a real fault. When the synthesis inputs recorded for the layout differ from the sources in the checkout, a note says so, since a layout older than its RTL fails for that reason alone. ``EQUIV_STAGE`` picks a stage, and ``EQUIV_NETLIST`` gives a netlist whose scan outputs are already removed.

The check does not cover scan mode, the power-up state, glitches and clock-domain crossings at the top (the control rule is off there), or the contents of the SRAMs.

Scan shift
----------

The chains are found by tracing the netlist from each ``scan_in`` bit. A chain passes from a scan flip-flop's output to the scan input of the next, through buffers, inverters and assignments, and a flip-flop's clock is traced back through buffers, inverters and clock gates (from a gate's output to its clock input, since every gate is open in shift), and ends at the ``scan_out`` bit of the same index. At the top a chain that enters a slice continues at the slice's ``scan_out`` pin of the same index, with the length and polarity found in the slice's own netlist. Tracing fails when a chain ends anywhere else, fans out to two scan inputs, reaches a flip-flop twice, runs on more than one clock or on an inverted clock, or when a scan flip-flop is left in no chain. The slice must have 8 chains and the top 36.

The testbench holds the netlist in shift mode (``scan_en`` high) with every other input low, and runs each clock at 10 ns, the clocks a quarter period apart. A random pattern is fed into each chain on the falling edge of its own clock. Every bit must come out at the chain's ``scan_out`` exactly as many edges later as the chain has flip-flops, for 256 bits. The kit's scan flip-flops have only an inverted output, so a chain of odd length returns the complement of its input, and the polarity found by tracing is applied. The netlist runs from an unknown state with the kit's cell models, without timing, and with the project's SRAM models.

At the top the slices are stand-ins. Each passes every chain through a shift register of the length that the slice's own chain has, so the top run checks the top's wiring of the slice chains, and the slice run checks the slices.

Before the tracer passed clock gates, it failed all eight chains of the gated slice netlist of release 1.1 (flops on several clocks, one of them none), which is how it was seen to fail on a gated netlist. The check does not cover capture cycles, shift timing or the drive of the ``scan_en`` tree. ``SCAN_STAGE`` picks a stage, and ``SCAN_NETLIST_SLICE`` and ``SCAN_NETLIST_TOP`` give a netlist directly.

Four-state reset
----------------

The testbench starts the RTL top with every register unknown and every SRAM holding random data. ``rst_n`` is held low for 16 ``clk`` cycles and ``presetn`` for 2 ``pclk`` cycles, then both are released. The clocks run at 909 ps and 5 ns. After the clear pass the testbench reads ``ID``, loads one pair with an identity warp and one point seen in it, starts a run, waits for the unit to be idle, drains it and waits again. The sample ports are answered with a fixed neighbourhood, and ``sol_ready`` stays high.

From the eighth ``clk`` edge after the resets are asserted, every ``clk`` edge is checked, and the APB outputs also at every ``pclk`` edge.

==================================  ===================================================
Output                              Must be known
==================================  ===================================================
``win_ready``, ``sol_valid``,       always
``sol_last``, ``smpN_req_valid``,
``apb_pready``, ``apb_pslverr``
``sol_data``                        while ``sol_valid`` is high
``smpN_req``                        while ``smpN_req_valid`` is high
``apb_prdata``                      in the last cycle of a read
==================================  ===================================================

The design's own assertions are held off until the same eighth edge, because before the reset reaches their registers their disable condition is unknown, and they are judged from then on. ``XPROP_SEED`` sets the random SRAM contents, and ``XPROP_REPLACE`` names edited copies of RTL files that take the place of the files of the same name.

The check does not cover a reset of one domain alone, a reset in mid-traffic, the rejection and floor paths, more than one point, or power-up values other than unknown.

Flat timing
-----------

The sign-off command times each level on its own, and the top sees each slice only through the slice's timing view. The flat check links the top's netlist with the slice's netlist in all four instances, reads the top's parasitics and the slice's parasitics under each instance name, and times the result with the top's constraints. There is one session for each mode (``func``, ``shift``) and corner (SS, FF), with that corner's Liberty alone loaded and clocks propagated.

============================  ====================================================================
Input                         Source
============================  ====================================================================
slice netlist, parasitics     ``final.v`` and ``final.spef`` of the slice flow, the parasitics no
                              older than ``final.odb``
top netlist, parasitics       ``final.v`` and ``final.spef`` of the top flow when the parasitics
                              are no older than ``final.odb``, otherwise written and extracted
                              from the top's latest routed database into ``build/flat``
constraints                   ``constraints/rsu.sdc`` with ``SIGNOFF_MODE`` set to the mode
============================  ====================================================================

``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` give the top's netlist and parasitics directly, and ``FLAT_SDC``, ``FLAT_MODES`` and ``FLAT_CORNERS`` narrow or replace the rest. Filler, tap and decap cells are dropped from both netlists, since they have no signal pins. Where the top's layout still has shorts or opens, its extraction is kept all the same and a note marks the top's parasitics as an estimate. The SRAMs take a cell derate of 10% either way, as in the slice's constraints, because the top's constraints hold no SRAM of their own. Note that the port budgets of the top's constraints then count from the mean clock arrival of every flip-flop of the unit, slices included, where the sign-off command counts only the spine's.

Each session writes ``figures.txt`` and its reports into ``build/flat/MODE_CORNER``, and ``report.txt`` holds one line for each item, ``ITEM VALUE LIMIT STATUS``, with times in ps.

=============================================  =====================================================  ======
Item                                           Value                                                  Limit
=============================================  =====================================================  ======
``unconstrained/MODE/CORNER``                  endpoints with no timing check                         0
``setup/MODE/CORNER``                          worst setup slack of the unit                          >= 0
``hold/MODE/CORNER``                           worst hold slack of the unit                           >= 0
``boundary_setup/DIRECTION/MODE/CORNER``       worst setup slack through the slices' input or         >= 0
                                               output pins
``boundary_hold/DIRECTION/MODE/CORNER``        worst hold slack through the same pins                 >= 0
``insertion/CORNER[/GROUP]``                   latest clock arrival at a flip-flop or SRAM            <= 650
``skew/CORNER[/GROUP]``                        latest minus earliest of those arrivals                <= 120
``budget_max/DIRECTION/MODE/CORNER/INSTANCE``  worst margin on the 400 ps input or output delay       >= 0
``budget_min/DIRECTION/MODE/CORNER/INSTANCE``  worst margin on the -25 ps minimum delay               >= 0
=============================================  =====================================================  ======

The unconstrained count guards the slack items, because a register that no clock reaches drops out of setup and hold alike. A slice whose clock pin is left open therefore fails here, and its insertion cannot be measured either.

Insertion is taken at the clock pin of every flip-flop and SRAM on ``clk``, from the source edge at the unit's ``clk`` port, so it includes the delay of the driving cell that the constraints place on that port (about 5 ps at SS) and none of the SRAM's internal clock path. Each sink's figure lies midway between its early and late arrival, which with derates of 5% either way is its arrival without derate. The groups are ``spine``, for every sink outside the slices, and each slice instance. ``clock.rpt`` gives the least, mean and greatest insertion and the skew of every group. The tree is the same in both modes, so these items come from ``func`` alone.

The slice is closed against 400 ps of input and output delay and -25 ps of minimum delay from its own mean clock arrival, with 30 ps and 8 ps of uncertainty. In the flat design the mean is taken over each instance's flip-flops, without the SRAMs, separately for the late and the early arrivals (``L`` and ``E`` below, with ``T`` the period), and each slice pin is given the margin that the design leaves of the budget:

==========  =====  ==================================================================
Pin         Side   Margin
==========  =====  ==================================================================
input       max    L + 400 - latest arrival at the pin
input       min    earliest arrival at the pin - (E - 25)
output      max    required time at the pin - (T + E - 400 - 30)
output      min    (L + 25 + 8) - earliest required time at the pin
==========  =====  ==================================================================

A negative margin means that the flat design takes more than the budget left to the other side of the pin. In ``func`` the functional pins are measured, and in ``shift`` the scan pins, since each carries data in that mode only. Pins held constant or left unclocked have no arrival and are skipped. ``budgets.rpt`` lists the five worst pins of each instance, direction and side. The budget figures are written into ``scripts/flat_timing.tcl`` and must follow the slice's constraints when those change.

A miss listed in signoff/pending under ``flat.ITEM`` (``*`` matches any text) stays ``OPEN``. A miss not listed there fails. A listed item fails with ``remove the row`` when it and every other item under the same row pass, and a row that matches no item fails the report. An item that was not measured, because a session stopped or a figure is missing, fails as well. The target exits with an error on any failure.

The check was seen to fail on two bad inputs when it was written (commit 46fdfa2). A copy of the top's netlist with the clock pin of ``u_slice2`` left open (``tests/cases/flat/open_slice_clock.sh``) left 43,532 endpoints unconstrained, stopped the session at the clock measurement with ``no clk sink in u_slice2``, and so failed ``unconstrained/func/SS`` and, as not measured, 22 insertion, skew and budget items. An SDC that then added 200 ps of setup uncertainty on ``clk`` (``tests/cases/flat/setup_cut.sdc``) acted as a 200 ps cut of the period, and took ``setup/func/FF`` from 125.2 ps to -74.8 ps, a failure. Run with ``FLAT_PENDING=tests/cases/flat/pending``, the same miss became ``OPEN`` and the listed, passing ``hold/func/FF`` failed with ``remove the row``:

.. code-block:: sh

   tests/cases/flat/open_slice_clock.sh build/flat/rsu.v build/flat/rsu_open_clock.v
   make flat-timing FLAT_DIR=build/flat/bad_clock FLAT_MODES=func FLAT_CORNERS=SS \
     FLAT_TOP_NETLIST=build/flat/rsu_open_clock.v FLAT_TOP_SPEF=build/flat/rsu.spef
   make flat-timing FLAT_DIR=build/flat/bad_sdc FLAT_MODES=func FLAT_CORNERS=FF \
     FLAT_SDC=tests/cases/flat/setup_cut.sdc FLAT_PENDING=tests/cases/flat/pending

Both inputs were run again on the layouts of commit dea207f (the open clock pin in a scratch folder, the setup cut in the project's build folder, whose layouts are identical). The open clock pin left 42,527 endpoints unconstrained and failed the same 23 items. The 200 ps cut no longer failed, because ``setup/func/FF`` is +218.4 ps on these layouts, so the case now takes 300 ps (330 ps of setup uncertainty in place of 30). Run with the command above, it took ``setup/func/FF`` to -81.6 ps and failed (34 of 35 items pass), and with the test's pending rows the miss became ``OPEN`` and ``hold/func/FF`` failed with ``remove the row``.

In shift mode the constraints hold ``scan_en`` at 1 by case analysis, and so every clock gate's test enable. The router's timer passes the clock through such a gate, so on the gated layouts of release 1.1 all 88,503 registers and SRAMs have a clock in shift. An SDC that stops the clock at every gate (``tests/cases/flat/gates_closed.sdc``, run as ``make flat-timing FLAT_MODES=shift FLAT_CORNERS=SS FLAT_SDC=tests/cases/flat/gates_closed.sdc``) left 165,468 endpoints unconstrained and failed six items, so a timer that lost the clock at the gates would fail the check.

The check does not cover crosstalk, the ``pclk`` tree, or whether the top's layout is clean. A false path that the constraints leave timed, such as the scan inputs in ``func``, is reported like any other.

IR drop of the top
------------------

The sign-off command's analysis of the top takes the whole current of each slice at one node of the slice's supply terminal, and its figure is then the drop of a single via stack (RSU: residual and Schur unit, section Open items). The own check reads the routed top, keeps the M9 stripes as its sources as the sign-off does, and sets the supply to 0.7 V, the typical corner at which the sign-off takes its power. Each slice's power, from the slice's own sign-off run (``power_mw`` of its report), is spread evenly over current sinks placed on every via array that joins the top's M7 straps to the slice's M6 supply pins, 306 to 323 of them for each net and slice on the layouts of commit dea207f. The spine's cells take the powers that the top's sign-off run wrote for each instance. ``IR_SLICE_MW`` overrides the slice's power and ``IR_POWERS`` the cell powers.

``report.txt`` has one line for each net, with the worst drop in percent of the supply against the top's 2% share, and the instance where it lies. A miss listed in signoff/pending under ``ir.top.drop-VDD`` or ``ir.top.drop-VSS`` stays ``OPEN``, a listed item that passes fails, and a missing input or report fails the target. With 1,000 mW a slice the check failed with 4.880% on VDD and 7.421% on VSS, in a scratch session on the layouts of commit dea207f with the cell powers of that run's top sign-off.

The check does not cover the inside of the slices, whose own 1% share the slice's sign-off run judges, current density, or how the current of a slice is really spread over its pins.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed DEF of a level, spares included (``3_1_spares.def``), and its flow settings. At the slice it holds the starting utilization, measured from the synthesized netlist's cells and macros over the core (57.4% against 62%, a listed miss; the item compared the settings' 0.62 until release 1.2 and could not fail), the placed utilization, the macro keep-outs, macro places and orientations, pin sides and layers, the scan chains and the routing layers. At the top it holds the aspect ratio, the slice places and orientations, the channels, the spine's logic utilization, pin edges and order, the spine's scan chains and the layers, and that every supply wire, via, cell pin and port pin lies inside the die, since the unit's abstract blocks the whole extent of its shapes. The last item failed on the placed top of commit 45decf5 (2 M1, 2 M2, 166 M3 and 162 M5 shapes, 500 vias and 65 cells beyond the north and south edges) and passes since commit c2ed0eb, in the run at dea207f as well. At both levels the share of SLVT cells among the standard cells must be at most 28%. A miss listed in signoff/pending under ``floorplan.LEVEL.ITEM`` stays open, and a listed item that passes fails. With ``--slvt-limit 0.01`` the check failed on the placed slice of commit dea207f (4.9%, in a scratch run).

Hand-off views
--------------

``scripts/check_handoff.py`` reads the views that ``make handoff`` writes. The abstract must be a block named ``rsu`` of the routed unit's size with the supply pins VDD and VSS and no pin or blockage shape beyond its outline, and the netlist, the pin map and the Liberty view of every corner must have exactly its signal pins with the same directions. Every data input of a view must have setup and hold checks, except ``scan_en`` and ``scan_in``, which the functional constraints hold by case analysis, and every output must have a clock-to-output arc. The views are given from the slowest corner to the fastest, and each output's worst clock-to-output must be shorter in every view than in the one before, since a view written with several corners loaded takes the slow corner's delays. Both modes' constraints must create ``clk``. A miss listed in signoff/pending under ``handoff.ITEM`` (the item's name with dashes) stays open, and a listed item that passes fails.

The check failed when the slow view was given as the fast one (461 of 461 outputs not faster than the typical view) and when the slice's DEF was given as the unit's layout (abstract size). Both failed in the same way on the views of commit dea207f, in a scratch run. The abstract of commit 45decf5 failed the outline item (15 of 1,312 shapes beyond it, the blockages from y = -0.023 um to 392.063 um). With the rows of ``tests/cases/handoff/pending`` (``--pending``), the first miss became ``OPEN`` and the listed, passing abstract size failed, on those views too. The chip has placed release 1.0, so the pin map and the abstract are also compared with 1.0's, kept as references in ``tests/cases/handoff/`` (the pin map as written, and a table of the abstract written by ``scripts/abstract_table.py``). Every port must keep its direction, edge, layer and position to the nanometre, every signal pin its layers and shapes, the outline its size and the blockages their extent on each layer. Supply pins may grow with the grid, but every supply shape of 1.0 must lie inside a supply pin of the same net and layer. ``make check-handoff-bad`` runs the check against three bad references (a pin moved by 0.072 um, an outline 0.432 um wider, a VDD shape moved by 0.5 um), and passes only if each fails its own items. It does not compare the views' arcs with flat timing. The chip context check below uses the views in a chip.

Chip context
------------

The check builds a chip around the unit from the hand-off views alone, as an integrator would, and reads nothing of the layout flow. ``make check-chip-context`` fails with a message when a view is missing, and never rebuilds one.

``scripts/chip_context.py`` writes the netlist ``rsu_chip`` (``rsu_chip.v``). The unit's signal pins come from the abstract and must agree in name and direction with both timing views. Each input of the unit is driven by a kit flip-flop (DFFHQNx1) whose D comes from its own QN through an inverter, and each output is captured by one. A register takes the clock of its pin's functional budget in ``rsu_budgets.csv``, and the view must time the pin against that clock. ``clk``, ``pclk`` and ``scan_en`` feed the unit's pins of the same name, and a clock whose registers lie on another edge of the unit than its pin gets a port of its own on that edge. The script fails when a unit pin is left unconnected.

The layout session (``flow/chip/context.tcl``) places the unit FIXED in R0 with a margin of 30.912 um, cuts the rows around it, places the registers and routes every chip net on M2 to M7, without a power grid. It extracts the routed wires with the platform's rules. Two timing sessions (``flow/chip/timing.tcl``) then time the chip with ``constraints/rsu_chip_context.sdc``, setup with the SS libraries and ``rsu_slow.lib``, hold with the FF libraries and ``rsu_fast.lib``. Each session writes its figures (``layout.txt``, ``setup_slow.txt``, ``hold_fast.txt``), and ``report.txt`` gives one line for each item and ends with ``CHIP CONTEXT PASS`` or ``CHIP CONTEXT FAIL`` and the failed items.

============================  ========================================================================  =====
Item                          Value                                                                     Limit
============================  ========================================================================  =====
``unit_placed``               unit at its offset in R0, FIXED, over its full outline                    1
``unit_pins_unconnected``     unit signal pins on no chip net                                           0
``unit_pins_unreached``       unit signal pins that no wire or via of their net overlaps                0
``unit_pins_shorted``         unit signal pins whose net a router marker names with the unit            0
``unplaced_registers``        chip cells not placed                                                     0
``illegal_placement``         faults of ``check_placement``                                             0
``overflow``                  global route overflow in tracks                                           0
``unrouted_nets``             chip nets of two or more pins without wire                                0
``router_drc``                markers of a fresh ``drt::check_drc``                                     0
``view_corner``               the unit's view has the nominal voltage and temperature of the session's  1
                              kit libraries
``unannotated_drivers``       drivers on a net without extracted parasitics                             0
``unconstrained``             unconstrained endpoints                                                   0
``unclocked_registers``       registers that no clock reaches                                           0
``unchecked_inputs``          unit inputs at which no path of the session's check ends                  0
``unlaunched_outputs``        unit outputs with no path to their capture register                       0
``SIDE/GROUP/CLOCK``          worst setup (SS) or hold (FF) slack into the unit, out of it and between  >= 0
                              chip registers, for each clock
============================  ========================================================================  =====

``scan_in`` is exempt from the setup items and ``scan_out`` from the setup path, since the functional view holds no setup check at ``scan_in`` and the unit's own constraints drop the setup check of ``scan_out``. A session that stops, or a figure that is missing, fails the check. It first failed on the views of commit 45decf5, with 1,175 router markers between chip wires and the unit's obstructions, which then reached beyond the north and south edges. It passes on those of commit c2ed0eb and on those of the run at commit dea207f (RSU integration notes, section Chip context).

``make check-chip-context-bad`` runs two bad inputs and fails unless each fails for its own reason. A copy of the abstract with ``apb_psel`` 5 um inside the west edge, under the obstructions (``tests/cases/chip_context/buried_pin.sh``), failed with ``CHIP CONTEXT FAIL: layout unit_pins_shorted 1; layout overflow 9; layout router_drc 3`` on the views of commit c2ed0eb, where ``apb_psel`` is the shorted pin, and with the same message on the views of commit dea207f. The slow view given to the hold session failed ``view_corner`` (0.630 V and 100 C against the FF libraries' 0.770 V and 0 C). Every hold slack passed with it, on the views of dea207f +75.3 ps out of the unit on ``clk`` against +18.8 ps with the fast view (+83.6 ps against +25.5 ps on those of c2ed0eb), so the corner is checked by its own item. Both bad inputs of dea207f were run in a scratch session, with the check's own scripts and outputs outside the build folder, and not through the make target. ``CHIP_DIR``, ``CHIP_LEF``, ``CHIP_SLOW_VIEW`` and ``CHIP_FAST_VIEW`` give other views and folders.

The check does not cover the supply connection, a chip clock tree, shift mode, crosstalk, the typical corner, or the netlist, parasitics and constraints among the views.

Flow gate
---------

``scripts/flow_gate.py`` reads the gate report of the last stage that each level reached. From placement it fails on unconstrained endpoints, constraints that match nothing, illegal placement, unconnected supplies and negative setup slack, from the tree on negative hold slack, from global routing on overflow, from detailed routing on unrouted nets and router markers, and at the final stage on slew, capacitance and fanout violations in the extracted timing. Misses listed in signoff/pending under ``flow.LEVEL.KEY`` stay open. The last rule failed on the top of commit 24ce8b6, with 4 slew violations, before the repair stage was added.

Results
-------

``make signoff`` runs every check above after the sign-off command at both levels, except the equivalence proofs and the chip context check's bad inputs. In the clean rebuild at commit dea207f all of them passed. The equivalence proofs were not run in it. Where a section above gives a bad input's result on the layouts of dea207f, it comes from a scratch session outside the build folder.

================================  =======================================================================
Check                             Result at dea207f
================================  =======================================================================
flat timing                       116 of 116 items pass, setup +36.5 ps at SS, hold +7.3 ps at FF,
                                  insertion 364.2 ps and skew 32.9 ps at SS
scan shift                        8 chains of 2,584 to 2,585 flip-flops in the slice, 36 at the top
four-state reset                  15 of 15 checks pass
IR drop of the top                1.563% on VDD and 0.963% on VSS, against 2%
floorplan, slice                  every item passes, SLVT 4.9% after placement
floorplan, top                    every item passes except the spine's logic utilization, 31.8% against
                                  66%, which signoff/pending lists and so stays open
hand-off views                    22 of 22 items pass
chip context                      ``CHIP CONTEXT PASS``
flow gate                         every item passes at both levels
================================  =======================================================================
