RSU verification
================

The unit is verified at its ports by one self-checking testbench, ``rsu_tb`` in ``tb/rsu_tb.sv``, which holds the design once as ``dut`` with its default parameters. The bench reaches nothing inside ``dut``. Its stimulus and expected results come from ``tb/vectors/``, which ``tb/gen_vectors.py`` writes from fixed seeds with the reference model ``model/rsu_model.py``. The bench answers the four sample ports itself from a synthetic image that the model computes in the same way.

``make vectors`` regenerates the vectors and ``make bench`` builds the bench with Verilator into ``build/bench/`` and runs every test. Each run is selected with ``+test=NAME``. The clock period comes from ``+period_ns`` (0.909 ns by default), ``+limit`` sets the watchdog in ``clk`` cycles (150,000 by default), and ``+vectors`` points to another vector folder. A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the reason, the test and the cycle. A run whose vectors are missing fails.

Reference model
---------------

The model follows the RSU specification for the window and solver packet formats, the warp, residuals, expansion, Schur elimination, accumulators, drain and counters. It computes in double precision, except that warped positions are held to eight fractional bits, taken as the floor of the exact fixed-point quotient. For a start it returns each slice's depth packets, the sample requests the slice must make, and SKIPPED, FLAGGED and REJECTED. For a drain it returns the eight drained block packets.

The model also reports every point that lies near a decision of the unit, so that the generator can avoid it. The unit and the model may then differ only in rounding, never in a decision.

=======================  =====================================================================
Decision                 A point is avoided when
=======================  =====================================================================
image edge               a warped coordinate is within 1/16 pixel of 0 or of W-1 (or H-1)
behind the camera        pz of a pattern pixel is within 2^-9 of the 2^-8 limit
Huber threshold          \|r\| is within 10% of h, or the weight h/\|r\| is below 0.5
floor                    H_dd' is within 1/16 of FLOOR
flat band                a sampled column is within three pixels of the flat band's edge
=======================  =====================================================================

The generator then repeats every test with the model rounding as the unit may: positions one step off at random, weights truncated to 2^-14, image-space sums truncated to 2^-8, FP32 expansion and accumulation, and a reciprocal 2^-20 high. Generation stops with an error unless every packet of this second result lies within half of the comparison tolerance of the first. With the current seed the largest deviation is 0.22 of the tolerance.

Synthetic image
---------------

The cache's image of slot t is computed in integer arithmetic from nine coefficients c0 to c8 of the slot, kept in ``tb/vectors/image.hex``:

- I = c0 + (x c1 + y c2) >> 6
- gx = ((x c3 + y c4) >> 6) - c5, and gy = ((x c6 + y c7) >> 6) - c8, except that both are zero from column 568 on

Every product is non-negative before the shift. Intensity changes by less than 0.1 per pixel and the gradients by less than 0.2 per pixel, so a position that is one step of 1/256 pixel off moves an interpolated value by less than 10^-3 of an intensity unit. The gradients are not the derivatives of the intensity. The flat band gives points with a zero depth Hessian.

Vectors
-------

Each test has three files. The first line of each says that it was generated.

====================  ============================================================================================
File                  Line contents
====================  ============================================================================================
``NAME_win.hex``      a window beat: bits 127:0 data, bit 128 ``win_last``, bit 129 end of the segment the bench sends
``NAME_sol.hex``      an expected solver beat: bits 255:0 data, bit 256 ``sol_last``, bits 258:257 slice, bits 263:259 phase
``NAME_chk.hex``      16 words: the counts of the other files, then per run HUBER, PRIOR, FLOOR and IMAGE to write,
                      the expected SKIPPED, FLAGGED, REJECTED and ERRORS, and the least and most sample requests of
                      each slice
====================  ============================================================================================

A phase is one start or drain command. The vectors take 1.4 MB in all.

Testbench
---------

The bench drives ``clk`` at the given period and ``pclk`` at 5 ns from a start 1.237 ns late, so the two clocks' edges drift against each other. Every input is driven on the falling edge of its clock and every output sampled on the rising edge, because the simulator can otherwise apply an assignment made by a timed process before the design's own registers sample that edge.

=====================  ============================================================================================
Part                   Behaviour
=====================  ============================================================================================
window source          sends the beats of one segment at a time, with random idle cycles in some tests
solver sink            ``sol_ready`` always high, high three cycles in four at random, or random with a 300-cycle stall
                       every 1,500 cycles
sample responders      answer a request four cycles later with the four neighbours, and drive random data in every
                       cycle that answers no request
APB master             APB3 transfers with a setup phase and an access phase
resets                 ``rst_n`` gates ``win_valid`` and ``sol_ready``, so the source and the solver are reset with
                       the unit
checker                matches each solver packet by its header's host slot to the next expected packet of that
                       slice, compares the header exactly and every data word within the tolerance
=====================  ============================================================================================

A depth packet's words are compared within 2^-10 of the largest expected magnitude among the packet's data words. A drained sum is compared within 2^-10 of the largest expected magnitude in its block, where the 35 blocks of a host are the seven diagonal blocks, the seven gradients and the 21 off-diagonal blocks. Padding words and blocks that are all zero must be exactly zero, and a drained word that is not finite fails.

The bench also checks these port rules in every cycle after the first reset:

- A solver beat that is not taken is held with the same data and ``sol_last``.
- No packet interleaves, and ``sol_last`` is high on exactly the last beat of each packet.
- ``win_ready``, ``sol_valid`` and every ``smpN_req_valid`` are low from eight cycles into a core reset to its end, and ``win_ready`` stays low for 256 cycles after it.
- ``win_ready`` is low from four cycles after a start or drain write has completed until the command's last expected packet.
- Every request has zero in bits 31:27, x no more than W-2 and y no more than H-2, and comes during a run. Each slice makes at least the model's requests and no more than eight more for each rejected target.
- Valid, ready and solver data are never unknown outside reset.
- An APB access that completes takes six ``pclk`` cycles at the functional clock period.

Runs
----

=================  ==========================================================================================================
Run                Stimulus and checks
=================  ==========================================================================================================
``workload``       12 points of every host, each in four targets, all pairs loaded. Checks every packet and the counters,
                   prints ``FIGURE cycles_per_point`` (mean time between depth packets of a slice from the third packet on,
                   over the four slices) and ``FIGURE lanes`` (CONFIG bits 2:0)
``backpressure``   4 points of every host in two targets, window with idle cycles, solver with random ready and long stalls
                   through the run and the drain
``loads``          340 points in slice 0 (300 of host 0, 40 of host 1), 512 and 0 in slice 1 in two packets that wrap at
                   index 511, a packet with two records past its count, one that ends four records early, and two packets
                   of unknown type. Most points are skipped or rejected. A drain, then a clear of hosts 0 and 2, 20 new
                   points of host 0, a second run and a drain. Counters, ERRORS and every packet are checked
``apb``            a drain written during the clear pass (ignored), STATUS 0x1F in the clear pass, ID, CONFIG and every reset
                   value, write and read-back of every RW register including unnamed bits, writes to every RO register
                   and reads and writes of seven unlisted addresses (pslverr, no effect), a start held while the loader
                   is inside a packet (STATUS bits 6 and 5), start and drain ignored while busy, a window packet waiting
                   for the run to end, start and drain together
``core_reset``     a reset during a window packet with a write and a read during it (pslverr), a write in the first
                   ``pclk`` cycle and a window beat in the first ``clk`` cycle after it, a full window and run, a reset
                   after three beats of a drained block, a reset of exactly eight cycles during a run, then a full window
                   that must match the model
``apb_reset``      during a run, ``presetn`` in the access phase of a read and alone, each followed by a read in the first
                   cycle after it, then ``presetn`` during a write of HUBER, after which HUBER holds the old or the new
                   value. The run and the drain must match the model
``reject``         IMAGE of 640 by 400, points outside the image at both sides and below row 398, points behind the target
                   camera, a point with one target rejected and one used, an empty mask, a mask of the host's own slot, a
                   point seen only across the zero-translation pair (6, 7) and one on the flat band, both below the floor.
                   Checks the counters, the below-floor bits and that no drained sum is NaN
=================  ==========================================================================================================

Every run starts from the random memory contents of the memory models. No counterexample of the protocol models is documented yet, so no run is derived from them.

Results
-------

The bench was brought up against a behavioural model of the unit's ports kept outside the repository, on which all seven runs pass. Four deliberately broken versions of that model were each caught: a Huber threshold read without its four fractional bits (depth data outside the tolerance), the floor ignored (header below-floor bit in ``reject``), ``win_ready`` high during a run, and a request outside the image for a rejected target.

On the RTL as it stood, ``make bench`` builds in about a minute. The register part of ``apb`` passes (reset values, read-back, errors on read-only and unlisted addresses, six-cycle transfers, STATUS in the clear pass). Every run then stops at the RTL's own assertion in the slice's expansion sequencer ("target slot equals the host slot") at the start of the first run. In an earlier build with assertions switched off, slice 0 sent a correct first depth packet and then a second packet with the point index of the first (0) and the target mask of point 3, where point 1 was expected. No run has passed on the RTL yet, so ``FIGURE cycles_per_point`` has not been measured.

=================  ===========  ============================================
Run                Wall time    Result on the RTL
=================  ===========  ============================================
``workload``       0.05 s       stops at the RTL assertion in the first run
``backpressure``   0.04 s       stops at the RTL assertion in the first run
``loads``          0.06 s       stops at the RTL assertion in the first run
``apb``            0.12 s       register checks pass, then the same stop
``core_reset``     0.05 s       stops at the RTL assertion in the first run
``apb_reset``      0.05 s       stops at the RTL assertion in the first run
``reject``         0.06 s       stops at the RTL assertion in the first run
=================  ===========  ============================================

``make bench`` writes the wall time of each run to ``build/bench/times.txt``.

Not checked
-----------

- The order of packets between slices, beyond their matching per slice. The merge's rotation rule is not checked.
- Which extra requests a slice makes for targets that are rejected later, beyond their number and their coordinates.
- The exact value of a drained sum beyond the tolerance, which also covers the order of accumulator updates.
- Scan, and any clock other than the functional ``clk`` and ``pclk``.
- Counter saturation at 0xFFFF, and point packets with a record count of 0 or above 512.
- APB accesses that overlap a rising edge of ``rst_n``, which may complete either way.
