Protocol models
===============

Two Murphi models check the parts of the RSU where requests meet on one resource. The accumulator model follows the read-modify-write pipeline of one slice cycle by cycle, with its banks, forwarding and issue rule. The message model follows the traffic between the spine and one slice across their pin registers, with both resets. Each runs at the smallest size at which requests collide.

``make model`` translates each model with rumur, compiles the verifier with ``cc -O2 -mcx16``, runs it with two threads and fails unless it reports no error within five minutes. ``make model-mutants`` runs copies of the models with one rule broken and fails unless each copy is stopped by the error it is meant to raise. Both targets run outside CI and keep their output in ``build/model/``.

Accumulator pipeline
--------------------

The model follows the pipeline described in the specification, section "Accumulator", and in the RSU architecture, section "Slice". An update spends one cycle in each stage.

=====  ===============================================================
Stage  Action in the model
=====  ===============================================================
A0     the address is presented and the bank reads at the end of the cycle
A1     bank data, or the sum in an A4 register of the same word, goes to the adder input register
A2     first add stage (the model forms the sum here)
A3     second add stage
A4     the sum is written into the bank at the end of the cycle
=====  ===============================================================

A bank has one port. A read in A0 and a write in A4 each take it for a cycle. The sequencer may issue a read of word w into A0 only when no update writes the bank of w in that cycle, and no update of w was issued one, two or four cycles before. Updates of one word three cycles apart are allowed, because the new read takes the older sum from the A4 register. The drain reads a word, places it in a two-entry output buffer and writes zero in A4. The clear pass writes zero into one row of every bank a cycle.

Sizes
~~~~~

==========================  ==========================================
Item                        Model
==========================  ==========================================
banks                       2, bank = word address mod 2
words per bank              2
lane pairs                  2, each issuing one word update a cycle
halves of a word            2, each a sum modulo 2
drain output buffer         2 entries
==========================  ==========================================

Checks
~~~~~~

=================================  ==========================================================
Check                              How
=================================  ==========================================================
bank port ownership                at most one read or write of a bank in a cycle
no stale read                      the value selected in A1 equals the sum of every update of the word that passed A1 before it
data                               with the pipeline empty, every word equals the sum of its updates
drain order and credit             drained words leave in address order, and the buffer never overflows
read data used only when read      bank output of a cycle without a read is undefined, and using it is an error
deadlock                           no stuck state, and idle is reachable from every state
=================================  ==========================================================

Decisions
~~~~~~~~~

- The sequencer is modelled as every issue pattern that obeys the issue rule, which covers any fixed schedule the RTL uses.
- At most one update in a trace carries a nonzero addend, on the low half, the high half or both. The pipeline never branches on data, so a lost or stale copy of that update stands for every lost update, and the state count stays small.
- Every update writes the whole word, so a single-half update from an unpaired lane is an update with one half of its addend zero.
- Forwarding compares the A1 word against the A4 register of every lane pair. The spacing rule applies across lane pairs, and with it at most one A4 register can match.
- The issue rule also forbids two reads of one bank in one cycle from different lane pairs.
- The drain uses lane pair 0, reads words in address order and issues only when the output buffer has an entry for it, counting the drained words still in A0 and A1.
- The memory contents after reset are undefined in the model, so a read before the clear pass writes a word is an error.
- The sequencer keeps a table of the words it may read in the next cycle, computed once a cycle from the pipeline registers.

Left out
~~~~~~~~

FP32 arithmetic and its rounding (sums modulo 2 stand in), the full size of eight banks of 256 words and up to five lanes, the sequencer's real schedule and the placement of sums in words, the drain packet's header and beats (covered by the message model), the length of the clear pass, and core reset during operation (the start state is the state just after reset). SRAM timing and the forwarding comparisons against A2 and A3 named in the plan are not modelled, since under the spacing rule only A4 can match.

Spine and slice messages
------------------------

The model follows one slice and the spine cycle by cycle on ``clk``, as defined in the specification, sections "Window stream", "Run", "Drain", "Slice ports" and "Resets". Every slice pin has a flip-flop on each side, so a signal reaches the other side two cycles after it is driven. A message that arrives in a state that does not expect it is an error.

=========================  ================================================================
Message                    Model
=========================  ================================================================
window beat                header of a pair, points (first index 0 or 1), host clear or unknown type packet, or a record
load beat                  point record, pair half or host clear on ``ld_valid``, one a cycle
start, drain               one-cycle pulses from the spine, after a CTRL write carried out by the APB slave
busy                       level from the slice, high in the clear pass and from the cycle after start or drain arrives until the last beat has left
output beat                depth header, drained header of host 0 or 1, or data beat, on ``out_valid`` and ``out_ready``
solver beat                the spine output buffer toward the solver port
core reset                 at any time, on the spine, the slice, the window source and the solver together
APB reset                  at any time, on the APB side only
=========================  ================================================================

Sizes
~~~~~

=============================  ============================================
Item                           Model
=============================  ============================================
slices                         1
points                         2
targets                        1 (a point either makes a depth packet or is skipped)
window packets                 header and one record (a host clear is its header alone)
output packets                 header and one data beat
slice skid buffer              2 beats
spine output buffer            2 beats
APB accesses                   one CTRL write at a time
=============================  ============================================

Checks
~~~~~~

=================================  ==========================================================
Check                              How
=================================  ==========================================================
no load while busy                 a load, start or drain that reaches a busy or clearing slice is an error
start held back                    the loader is between packets whenever a start reaches the slice
order                              the solver sees header then data beat, never a header inside a packet, and drained hosts in order 0 then 1
framing after reset                the loader sees a header only between packets and a record only inside one, and the solver likewise
busy agreement                     busy from a slice that the spine holds idle is an error
output buffer                      the spine output buffer never overflows
deadlock                           from every state the spine, the slice, the loader and the APB slave can all return to idle
=================================  ==========================================================

Decisions
~~~~~~~~~

- A beat leaves the slice when ``out_valid`` and the slice's registered copy of ``out_ready`` are both high. The spine counts the beat in its pin register by its own ``out_ready`` of two cycles before.
- The spine raises ``out_ready`` only when its output buffer has room for the beats that its two previous readies can still bring and for one more.
- After sending start or drain, the spine holds ``win_ready`` low and ignores CTRL until it has seen busy rise and fall again.
- A start is sent at the first edge at which the loader is between packets and takes no beat, so the last record reaches the slice at least one cycle ahead of the start.
- A CTRL write while a start is pending is ignored.
- Busy resets high in both of its pin registers, since the clear pass starts with the reset, and the spine leaves its clear state when it sees busy low.
- The APB slave is modelled by the phases of one access. An APB reset drops a request that the ``clk`` half has not seen, and a request already seen is carried out but never answered.
- The clear pass ends after any number of cycles.
- Resets are allowed in one of two copies of the state space only, because a reset always leads back to idle and would otherwise hide a stuck state from the liveness check.

Left out
~~~~~~~~

Payloads, the merge of four slices (one slice is modelled), true packet lengths, packets whose beat count does not match their header, the event pulses, the configuration pins, the sample port, STATUS reads, the four-phase handshake of the APB slave with its synchronizers and the ratio of the two clocks, and the length and synchronizer depth of the core reset, which acts on spine and slice in one step.

Results
-------

Both models were run with rumur 2025.02.02 and two threads. The times are those that the verifier reports, and include its liveness phase (about 100 s of the accumulator model's time).

=================  ===========  =================  ========  ==========
Model              States       Rules fired        Time      Result
=================  ===========  =================  ========  ==========
acc_pipeline       450,064      1,881,458          142 s     no error
spine_slice        1,122,739    6,574,435          17 s      no error
=================  ===========  =================  ========  ==========

Every mutant listed under Counterexamples was stopped within a few seconds by the error shown there, in each of three runs of ``make model-mutants``. A further copy of the accumulator model that allows a spacing of four explored the same 450,064 states without error, because an update four cycles after another one of the same word always reads in the cycle in which that word's bank is written, which the bank reservation already forbids. The spacing rule therefore adds only the exclusion of one and two cycles.

Counterexamples
---------------

Each counterexample below comes from a mutant, a copy of a model with one rule broken, and shows why the rule is needed. The test names are suggestions for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 30

   * - Mutant
     - Error
     - Trace
     - Suggested test
   * - spacing2
     - stale read
     - Updates of word 0 two cycles apart on the two lane pairs. The later one reads the bank before the earlier one is written.
     - ``acc_spacing``, with assertions of the spacing rule and of bank port ownership bound into the accumulator for every bench run
   * - forward_a3
     - stale read
     - Updates of word 1 three cycles apart. The A1 compare looks at A3 while the older sum is in A4.
     - ``acc_spacing``
   * - forward_own_lane
     - stale read
     - Updates of word 1 three cycles apart on different lane pairs, each pair forwarding only from its own A4.
     - ``acc_cross_lane``, points whose Schur terms give both lane pairs the same word three cycles apart
   * - no_reservation
     - bank port used twice
     - Updates of words 0 and 2 (both in bank 0) four cycles apart. The read meets the write.
     - ``acc_spacing``
   * - drain_credit
     - drain buffer overflow
     - Three drained words issued while the output is stalled, with only the buffer count checked.
     - ``drain_backpressure``, with ``sol_ready`` low for long stretches during a drain
   * - drain_stuck
     - deadlock
     - The drain never finds a free entry.
     - ``drain_backpressure``
   * - ready_while_launched
     - run started inside a window packet
     - While the start is on its way to the slice and busy has not yet come back, the spine takes a pair header.
     - ``start_with_window_pending``, in which the source holds a header valid while CTRL.start is written and ``win_ready`` must stay low until busy falls
   * - busy_resets_low
     - busy from a slice the spine holds idle
     - The spine sees busy low just after reset, takes a host clear and forwards it into the clear pass.
     - ``window_after_core_reset``, with a header and a CTRL.start in the first cycle after ``rst_n`` rises, both held off until the clear pass ends
   * - start_inside_packet
     - run started inside a window packet
     - The start is sent after a pair header and before its record.
     - ``start_mid_packet``, with CTRL.start between the header and the last record (STATUS shows the start pending, and the run includes the packet's points)
   * - merge_credit
     - spine output buffer overflow
     - Drained packets arrive while the solver is stalled, with only one earlier ready counted.
     - ``backpressure``
   * - source_not_reset
     - loader lost the window framing
     - A core reset after a pair header, after which the source sends the record.
     - ``core_reset``, with the reset in mid-packet on the window port

Points for the specification
----------------------------

The message model needed three rules that the specification does not state.

The transfer on ``out_valid`` and ``out_ready`` cannot be taken at the pins on one edge, because each side sees the other's signal one cycle late through its own pin register. The model takes a beat when ``out_valid`` and the slice's registered ``out_ready`` are high, and the spine keeps room for every beat that its readies of the last two cycles can still bring.

``win_ready`` must also be low from the cycle in which the spine sends start or drain until it has seen busy rise, three cycles later. Without this the loader takes a new packet whose records reach a running slice (mutant ready_while_launched).

Busy must reset high on both sides of its pin, or the spine sees an idle slice for the first cycles after a core reset and passes window beats and a start into the clear pass (mutant busy_resets_low).
