Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan. They worked concrete cases through it and reported faults that they could show. A second reading of the plan against the requirements added cases W1 to W5, and the first synthesis added W6. The plan of release 1.1 (clock gates in the RTL behind a wrapper, and threshold-voltage swaps after routing) was reviewed the same way against the requirements and release 1.0, which gave cases G1 to G5. The plan of release 1.2 (spare-cell islands in both levels' base layers, then a metal-only ECO of the configuration pins' clock gate) was reviewed against the requirements and release 1.1, which gave cases E1 to E5. Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the testbench run or layout run that covers it. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One 256-entry memory per host: a host with 300 points wraps onto its own point 0 while the other host's memory stays empty.
     - serious
     - The two memories form one 512-entry store with a 9-bit index, and each record carries its host.
     - ``loads`` (300 and 40 points, and 512 and 0)
   * - R2
     - A point seen only across a pure rotation, or on flat image, has a zero depth Hessian, and its reciprocal spreads NaN into about 560 sums. A point with no target never reaches its last target.
     - serious
     - A register-set prior is added to H_dd. Below a register-set floor the Schur update is skipped and the depth packet flagged. A point with no target is skipped and counted.
     - ``reject`` (zero translation, flat image, empty mask, no NaN drained)
   * - R3
     - A core reset in mid-packet leaves the loader and the solver out of step with their streams.
     - serious
     - ``win_last`` and ``sol_last`` mark packet ends, and the source and solver are reset with the unit, so both streams restart at a packet boundary.
     - ``core_reset``
   * - R4
     - An APB access during a long core reset waits for the reset to end and then takes effect.
     - serious
     - The ``clk`` half of the handshake belongs to the APB reset and answers every request, with ``apb_pslverr`` and no effect while the core is in reset.
     - ``core_reset``
   * - R5
     - Over a slice the top has only vertical M7, so the 708 sample pins cannot leave through the spine and channels alone.
     - serious
     - Port bands of about 8 um at the north and south edges hold the port registers and spread the pins. The north slices' sample buses may use M7 over the spine-side edge of the south slices.
     - top pin placement and global route
   * - R6
     - A synchronized ``presetn`` leaves the APB slave two cycles behind the bus, so it misses the first setup phase.
     - moderate
     - ``presetn`` resets the ``pclk`` side directly.
     - ``apb_reset``
   * - R7
     - The kit's SRAM models OR a write into the old word, and the 64x256 has no model, so the clear pass stores X and sums are wrong.
     - moderate
     - Each SRAM wrapper's macro has the project's own model, which overwrites and starts from random contents.
     - every run (random memory contents)
   * - R8
     - The wait for the depth reciprocal inside each point takes four lanes over the throughput goal.
     - moderate
     - The next point's expansion issues during the wait, from an operand register file for two points.
     - ``workload`` (``FIGURE cycles_per_point``)
   * - R9
     - The SRAM inputs need 50 ps of hold at every corner, which an adjacent flip-flop misses by about 25 ps at FF.
     - moderate
     - About five delay cells an input are budgeted, mostly in the lane channel.
     - slice hold at FF after routing
   * - R10
     - A slice timing view written with a driving cell on the clock hides about 25 ps of hold at the top.
     - moderate
     - Views are written one corner a session from constraints without driving cells, and boundary registers keep 25 ps of hold margin.
     - flat hold across spine and slice port registers
   * - R11
     - With an odd lane count the unpaired lane would update half a word one cycle after its partner.
     - minor
     - The unpaired lane takes operations that update no sum, or single-half updates under the same word rules.
     - accumulator model, ``workload`` at the chosen ``LANES``
   * - R12
     - The macro columns leave no rows above and below them in a 172 um slice, so short rows get no taps.
     - minor
     - The slice is 176 um tall.
     - tap rule in the early sign-off of the placed slice
   * - W1
     - A pattern pixel that projects outside the image or behind the camera sends a wrapped coordinate to the cache, and its residual enters the sums.
     - serious
     - Image size registers and a positive-depth test. A target with any pixel outside is rejected for that point, counted, and makes no terms.
     - ``reject``
   * - W2
     - A window load during a run can mix old and new entries of one pair.
     - serious
     - ``win_ready`` is low while any slice runs or drains, and a start waits until the loader is between packets and its records are written.
     - ``loads``, ``core_reset``
   * - W3
     - Nothing defines which entries a start processes, so points of a retired keyframe return after a reload with fewer points.
     - serious
     - Every entry has a valid bit, cleared by core reset and by a host clear packet. A run processes valid entries only.
     - ``loads`` (host clear, then reload with fewer points)
   * - W4
     - The top's IR-drop analysis could load the mesh with the spine alone, since the slices' SRAMs are hidden in the partition.
     - moderate
     - The top analysis takes each slice's power from the slice's own sign-off run, whose power includes its SRAMs at 2.0 and 3.0 mW. The unit is fed at its M9 supply pins.
     - top ``ir`` in the whole sign-off run, and ``make ir-top``, which spreads each slice's 104.88 mW over the via arrays that feed it
   * - W5
     - A core reset of two cycles is taken by the source but reaches the unit late, so the unit drops the new header.
     - moderate
     - ``rst_n`` must stay low for at least eight ``clk`` cycles, longer than the synchronizer and distribution depth.
     - ``core_reset`` (a reset of exactly eight cycles)
   * - W6
     - The first complete synthesis gave 24,077 um2 of cells and macros a slice. At 62% in a 176 um slice that is 220.6 um of width, and the unit becomes about 460 x 376 um, 1.22 wide over high.
     - serious
     - The slice is 681 rows (183.87 um) tall, which gives about 211 um of width and a unit near 1.12.
     - aspect ratio in the floorplan check of the top
   * - G1
     - A gated register whose gate is enabled by its load condition alone misses its synchronous reset: ``clear_count`` in the accumulator is no longer clocked once its clear pass ends, so a later core reset never restarts the pass and the next window adds onto old sums, and the registers of ``rsu_regs`` keep written values through a core reset.
     - serious
     - Each gate's enable is the register's load condition ORed with that register's own reset (``rst_n`` in the core, the synchronized APB reset for the responder's ``clk`` half).
     - ``core_reset`` and ``apb_reset``, the sign-off command's gate-level simulation from all ones, the four-state reset simulation
   * - G2
     - The slice's tree stage rehangs every SRAM clock pin on a new leaf buffer of the free tree, which would leave an SRAM's gate driving nothing. At the top only the branch nets go to the tree builder, so a gated spine register at a slice pin gets no balanced tree, while the boundary keeps +33.7 ps on its least minimum-delay budget.
     - serious
     - In the slice each SRAM's gate takes the place of the leaf buffer on the same parent net. At the top every gate's output net goes to the tree builder, balanced with the slices' mean arrival.
     - flat insertion and skew at SS and FF, and the budgets in four contexts, after the first gated tree
   * - G3
     - The slice's width followed its synthesized area at 62% in steps of 0.432 um, and the unit's die and pins follow the slice, so removing hold multiplexers would move every pin of a unit that the chip has placed.
     - serious
     - Both outlines are fixed at release 1.0's and the floorplan reports the starting utilization at them.
     - hand-off check of the pin map and abstract against release 1.0's
   * - G4
     - A clock gate whose test enable is held at 1 by case analysis passes no rising edge in the layout timer, so the own flat timing finds no clock at gated registers in shift, and the scan-shift tracer, which walks back through buffers and inverters only, loses the clock at a gate.
     - serious
     - The own flat timing keeps its case value on ``scan_en``, because the timer that it runs in passes ``clk`` through a gate whose test enable is held at 1 (all 88,503 sinks of the gated layouts are clocked in shift), and the scan-shift tracer walks from a gate's output to its clock input.
     - flat timing in shift, seen to fail on constraints that stop the clock at every gate (165,468 endpoints unconstrained); the scan-shift simulation, whose old tracer failed every slice chain on the gated netlist
   * - G5
     - Rewritten register blocks draw new mutants while the top meets its bar of 26 of 30 with no margin, and enables on registers that load in nearly every cycle add mutants that change power only.
     - moderate
     - Only registers that hold for most cycles are gated. The mutant check runs on the first gated RTL before layout, and a survivor gets its analysis and a better test outside the locked testbench, or is listed as a miss.
     - sign-off mutant check at both levels on the first gated RTL
   * - E1
     - A spare scan flip-flop with its clock, enable and inputs tied low is an unclocked register with no chain, so the flow gate, the threshold-voltage stage's count of clock pins without a clock, flat timing, the chip context check, the scan-chain tracer and the floorplan check's chain rule would fail at both levels, and the threshold-voltage stage would swap spare flip-flops, which are not dont_touch.
     - serious
     - The threshold-voltage stage skips cells named ``spare_*`` and sets their clock pins aside, which must number exactly the spare flip-flops placed. The floorplan check and the scan-chain tracer set spare flip-flops outside every chain aside, and require exactly two a island. The flow gate and flat timing never meet a spare, whose inputs are constants, and the chip context check reads only the unit's views.
     - ``make test-spare-faults``: a slice register left unclocked fails the scan tracer, the threshold-voltage count (1), the flow gate (4 unconstrained endpoints) and flat timing (12); one made to look like a spare under its own name fails the floorplan chain rule and the scan tracer
   * - E2
     - The top's tree stage hands the output net of every clock gate to the tree builder, and an open spare gate output gives it no net. Islands placed before stitching would also meet the scan-domain tracer, which finds a tie cell behind a spare flip-flop's clock.
     - serious
     - Spares go in after the chains are stitched, in a stage of their own before the tree, and the tree stage hands over only gate outputs with loads.
     - both levels built through routing with spares in CI (flow gate)
   * - E3
     - With the write strobe itself opening the configuration gate, the pin registers sample the old register value on the edge that the register takes the new one, and nothing opens the gate again, so the next run uses the old threshold. A write in the first cycle after the hold falls is lost the same way.
     - serious
     - ``cfg_stale`` is set by every configuration write and by the core reset and held while the pins are held, and the gate's enable is ``cfg_stale`` and not ``cfg_hold``.
     - ``make test-eco`` (the pins of patched and released RTL compared over 22,054 cycles) and ``make test-eco-first`` (the first version fails at cycle 60, after an idle write); the locked testbench on the ECO's netlist in its sign-off run
   * - E4
     - The used spare flip-flop's clock comes from a leaf net and its chain neighbours may hang on other branches. A metal-only change can add no buffer, and release 1.1 saw such hops miss hold by 2 ps after routing.
     - serious
     - The flip-flop joins the chain between two neighbours on its own leaf of ``clk``, never inside a synchronizer, and each new hop passes one of the island's hold buffers. Only the changed nets are routed again.
     - the ECO stage's timing report (hold on the new hops +52.2 and +62.9 ps at FF) and flat hold in both modes on the ECO'd unit
   * - E5
     - ASAP7 has no MUX2, so a lookup of it fails and the spare stage stops at both levels.
     - minor
     - An AO22 with an inverter stands for a multiplexer, and every master is looked up before any cell is made, so that a missing one stops the stage whole.
     - the spare stage at both levels in CI
