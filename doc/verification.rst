RSU verification
================

The unit is verified at its ports by one self-checking testbench, ``rsu_tb`` in ``tb/rsu_tb.sv``, which holds the design once as ``dut`` with its default parameters. The bench reaches nothing inside ``dut``. Its stimulus and expected results come from ``tb/vectors/``, which ``tb/gen_vectors.py`` writes from fixed seeds with the reference model ``model/rsu_model.py``. The bench answers the four sample ports itself from a synthetic image that the model computes in the same way.

``make vectors`` regenerates the vectors and ``make bench`` builds the bench with Verilator into ``build/bench/`` and runs every test. Each run prints a ``CASE`` line as each of its cases begins, and each run is selected with ``+test=NAME``. The clock period comes from ``+period_ns`` (0.909 ns by default), ``+limit`` sets the watchdog in ``clk`` cycles (400,000 by default), and ``+vectors`` points to another vector folder. A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the reason, the test and the cycle. A run whose vectors are missing fails.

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

The generator then repeats every test with the model rounding as the unit may: positions one step off at random, weights truncated to 2^-14, image-space sums truncated to 2^-8, FP32 expansion and accumulation, and a reciprocal 2^-20 high. Generation stops with an error unless every packet of this second result lies within half of the comparison tolerance of the first. With the current seed the largest deviation is 0.28 of the tolerance.

Synthetic image
---------------

The cache's image of slot t is computed in integer arithmetic from nine coefficients c0 to c8 of the slot, kept in ``tb/vectors/image.hex``:

- I = c0 + (x c1 + y c2) >> 6
- gx = ((x c3 + y c4) >> 6) - c5, and gy = ((x c6 + y c7) >> 6) - c8, except that both are zero from column 568 on

Every product is non-negative before the shift. Intensity changes by less than 0.1 per pixel and the gradients by less than 0.2 per pixel, so a position that is one step of 1/256 pixel off moves an interpolated value by less than 10^-3 of an intensity unit. The gradients are not the derivatives of the intensity. The flat band gives points with a zero depth Hessian.

Exact phase
-----------

The ``exact_sums`` case is built so that every FP32 operation of the expansion is exact, which lets the bench compare the depth packets and drained sums bit for bit and so see a change in any operand bit. Each host gets two pairs towards the targets with the smallest gradients. A pair has M of one with a whole-pixel shift in its third column, pz of one, k of one or two pixels at rho of 2, a gain of one, fx and fy of one and cx and cy on the spot of the target image that its points reach. Positions, intensities, residuals and the Jacobian are then integers, every residual lies well inside the Huber band (w of one), and FLOOR is 2^40 with a PRIOR of 1.0, so every point is flagged and no reciprocal enters the sums. The generator adds a point only while the sum of the magnitudes of every term stays below 2^24, so that no partial sum rounds in any order of evaluation, and it stops unless a model that rounds every operation to FP32 gives the same words as the double-precision one.

Two more points of slice 0 (hosts 0 and 1, towards slot 2) test rounding at a tie. Each sits where one gradient component is -256 at all eight pixels and has rho of zero, so the Jacobian holds only zeros and ones and its depth coupling to the affine gain (word 6 of its H_pd beat) is a single product of an image-space sum with Jd. k along that axis is chosen so that this product lies exactly halfway between two FP32 values and must be rounded down to the even one. kz is 1/32 at these pairs, which rho of zero keeps out of pz. Every other word of these points is exact or a single rounded product, so its value does not depend on the order of evaluation.

The ``exact_scale`` case gives one point in each slice (hosts 0, 3, 4 and 7, towards slot 2) a Schur update whose scale is a power of two. The point sits on the tie points' spot for one axis, with rho of zero, and its pair has kz of zero and k of one pixel along that axis, so Jd is one along the axis and zero across it. H_dd is then 8 x 256^2 = 2^19, PRIOR is 2^19 and FLOOR 2^18, so H_dd' is 2^20 and s is 2^-20, and every Schur term is exact. The pose term of that axis's gradient (sum (4,4) or (3,3) of the target's diagonal block) ends at 2^18, and a scale that is twice or half as large moves it by at least 2^17. The drain is compared bit for bit.

The centre pixel of each of these points has a residual of exactly zero, so it has full weight even with HUBER at its reset value of zero. A core reset of eight cycles follows the drain, while that pixel is still in the slice's sample result buffer, and the same points are then loaded and run again with the pairs left in the table. Their depth packets must match the first run's bit for bit, so no pixel taken before the reset may reach the image-space sums after it.

The ``exact_couplings`` case gives host 2 exact pairs, built as those of ``exact_sums``, towards all seven other slots, and two points that use every one of them. H_pd of a point's seventh target (slot 7) is then held in the last coupling registers of its operand slot, which the points of ``exact_sums``, with two targets at most, never fill. Consecutive points take the two operand slots in turn, and both points are chosen with bit 11 of word 4 of their slot 7 beat set, so that bit stuck at zero in either slot changes a depth word. H_dd and b_d add up over seven targets, and the generator keeps their bounds below 2^24 as well. Hosts 6 and 7 get tie points as hosts 0 and 1 do, along x and along y, so the multiplier of slice 3 must also round a tie to the even value. PRIOR and FLOOR are those of ``exact_sums``, so every point is flagged.

The phases rely on the warp giving a whole-pixel position exactly when the quotient is whole, which the specification's accuracy of 2^-10 pixel does not by itself promise.

Vectors
-------

Each test has three files. The first line of each says that it was generated.

====================  ============================================================================================
File                  Line contents
====================  ============================================================================================
``NAME_win.hex``      a window beat: bits 127:0 data, bit 128 ``win_last``, bit 129 end of the segment the bench sends
``NAME_sol.hex``      an expected solver beat: bits 255:0 data, bit 256 ``sol_last``, bits 258:257 slice, bits 263:259
                      phase, bit 264 set in an exact phase
``NAME_chk.hex``      16 words: the counts of the other files, then per run HUBER, PRIOR, FLOOR and IMAGE to write,
                      the expected SKIPPED, FLAGGED, REJECTED and ERRORS, and the least and most sample requests of
                      each slice
====================  ============================================================================================

A test can have three more files. ``NAME_image.hex`` takes the place of ``image.hex``, ``NAME_tiles.hex`` holds 8x8 tiles of pixels (a header with the slot and the tile's corner, then 64 pixels of a 12-bit intensity and two 12-bit gradients) that the cache serves ahead of the synthetic image, and ``NAME_bounds.hex`` gives low and high limits for single solver words, which then take the place of the tolerance. Where a run has several cases, the first row of its ``NAME_chk.hex`` also gives the first phase and window beat of each, and ``+case=NAME`` runs one of them alone. In a run of all its cases, every case after the first starts with a core reset of eight cycles, so each stands alone.

A phase is one start or drain command. The vectors take 2.7 MB in all. Two stimuli of the ``limits`` run are made by the bench instead, because as vectors they would be large: the further starts that saturate SKIPPED, and 65,536 single-beat packets that cycle through the unknown types 0 and 4 to 15.

Testbench
---------

The bench drives ``clk`` at the given period and ``pclk`` at 5 ns from a start 1.237 ns late, so the two clocks' edges drift against each other. Every input is driven on the falling edge of its clock and every output sampled on the rising edge, because the simulator can otherwise apply an assignment made by a timed process before the design's own registers sample that edge.

=====================  ============================================================================================
Part                   Behaviour
=====================  ============================================================================================
window source          sends the beats of one segment at a time, with random idle cycles in some tests, and can send a
                       segment a given number of idle cycles after the last beat of the one before
solver sink            ``sol_ready`` always high, high three cycles in four at random, random with a 300-cycle stall
                       every 1,500 cycles, or low for 1,400 cycles of every 2,000 and random otherwise, which a test can
                       also hold low
sample responders      answer a request four cycles later with the four neighbours, and drive random data in every
                       cycle that answers no request
APB master             APB3 transfers with a setup phase and an access phase
resets                 ``rst_n`` gates ``win_valid`` and ``sol_ready``, so the source and the solver are reset with
                       the unit
checker                matches each solver packet by its header's host slot to the next expected packet of that
                       slice, compares the header exactly and every data word within the tolerance
=====================  ============================================================================================

A depth packet's words are compared within 2^-10 of the largest expected magnitude among the packet's finite data words. A drained sum is compared within 2^-10 of the largest expected finite magnitude in its block, where the 35 blocks of a host are the seven diagonal blocks, the seven gradients and the 21 off-diagonal blocks. Padding words and blocks that are all zero must be exactly zero, and so must every word of an exact phase (below), where +0 and -0 count as equal. Where the model expects an infinity or a NaN (0x7FC00000), the word must match it bit for bit, and any other word that is not finite fails. The model writes every NaN as 0x7FC00000.

The bench also checks these port rules in every cycle after the first reset:

- A solver beat that is not taken is held with the same data and ``sol_last``.
- No packet interleaves, and ``sol_last`` is high on exactly the last beat of each packet.
- ``win_ready``, ``sol_valid`` and every ``smpN_req_valid`` are low from eight cycles into a core reset to its end, and ``win_ready`` stays low for 256 cycles after it.
- ``win_ready`` is low from four cycles after a start or drain write has completed until the command's last expected packet. Where the command is held back by an open window packet, the same holds from four cycles after the packet's last beat, and at most two further beats are taken before the command's last expected packet.
- Every request has zero in bits 31:27, x no more than W-2 and y no more than H-2, and comes during a run. Each slice makes at least the model's requests and no more than eight more for each rejected target.
- Valid, ready and solver data are never unknown outside reset.
- An APB access that completes takes six ``pclk`` cycles at the functional clock period.
- STATUS is read in every run and drain as soon as its first packet header reaches the solver port. Every slice with more than three solver beats of the command still to come when the read completes must show busy, because no more than three of its beats can wait in the spine.

Runs
----

======================  ==========================================================================================================
Run                     Stimulus and checks
======================  ==========================================================================================================
``workload``            12 points of every host, each in four targets, all pairs loaded. Checks every packet and the counters,
                        prints ``FIGURE cycles_per_point`` (mean time between depth packets of a slice from the third packet on,
                        over the four slices) and ``FIGURE lanes`` (CONFIG bits 2:0)
``backpressure``        4 points of every host in two targets, window with idle cycles, solver with random ready and long stalls
                        through the run and the drain, then the cases ``exact_sums``, ``exact_scale`` and ``exact_couplings``
``loads``               340 points in slice 0 (300 of host 0, 40 of host 1), 512 and 0 in slice 1 in two packets that wrap at
                        index 511, a packet with two records past its count, one that ends four records early, and two packets
                        of unknown type. Most points are skipped or rejected. A drain, then a clear of hosts 0 and 2, 20 new
                        points of host 0, a second run and a drain. Counters, ERRORS and every packet are checked
``apb``                 a drain written during the clear pass (ignored), STATUS 0x1F in the clear pass, ID, CONFIG and every reset
                        value, write and read-back of every RW register including unnamed bits, writes to every RO register
                        and reads and writes of seven unlisted addresses (pslverr, no effect), a start held while the loader
                        is inside a packet (STATUS bits 6 and 5), start and drain ignored while busy, a window packet waiting
                        for the run to end, start and drain together
``core_reset``          a reset during a window packet with a write and a read during it (pslverr), a write in the first
                        ``pclk`` cycle and a window beat in the first ``clk`` cycle after it, a full window and run, a reset
                        after three beats of a drained block, a reset of exactly eight cycles during a run, a full window that
                        must match the model, then the case ``window_after_core_reset``
``apb_reset``           during a run, ``presetn`` in the access phase of a read and alone, each followed by a read in the first
                        cycle after it, then ``presetn`` during a write of HUBER, after which HUBER holds the old or the new
                        value. The run and the drain must match the model
``reject``              IMAGE of 640 by 400, points outside the image at both sides and below row 398, points behind the target
                        camera, a point with one target rejected and one used, an empty mask, a mask of the host's own slot, a
                        point seen only across the zero-translation pair (6, 7) and one on the flat band, both below the floor.
                        Checks the counters, the below-floor bits and that no drained sum is NaN
``window_pending``      the cases ``start_mid_packet`` and ``start_with_window_pending``, five runs in all, then a drain held
                        by an open packet in the same way, a run and a drain
``drain_backpressure``  the case ``drain_backpressure``, after a run under the same solver stalls, then a run and a drain of the
                        points that waited at the window
``limits``              the cases ``window_corners``, ``fp32_specials`` and ``counter_saturation`` below
``packet_edges``        the cases ``status_held_drain``, ``status_held_start`` and ``pair_low_half`` below
``precision``           the cases ``sum_probes``, ``residual_probes`` and ``scene`` below
======================  ==========================================================================================================

Every run starts from the random memory contents of the memory models.

Cases
-----

The protocol models (Protocol models, section Counterexamples) name a test for each rule that one of their mutants broke. Each is a case of one run below.

=============================  ======================  =====================================================================
Case                           Run                     Stimulus and checks
=============================  ======================  =====================================================================
``start_mid_packet``           ``window_pending``      CTRL.start after the header and first record of a two-record point
                                                       packet. STATUS reads 0x60 at once and again 200 cycles later, with no
                                                       depth packet, and the run includes both records
``start_with_window_pending``  ``window_pending``      In each of the five runs a pair packet for pair (6, 0), which the run
                                                       uses, follows the held packet's last beat after 0, 1, 2, 3 or 6 idle
                                                       cycles, so its header meets the start on its way to the slices. The
                                                       pair alternates between two affine offsets, so a run that used it
                                                       early would not match. At most two of its beats may be taken before
                                                       the run's last packet
``window_after_core_reset``    ``core_reset``          a reset of ten cycles, then a window whose header is valid in the
                                                       first ``clk`` cycle and a CTRL.start in the first ``pclk`` cycle after
                                                       it. The start completes without error and is ignored (STATUS reads 0
                                                       after the clear pass, with no request or packet), and the run that
                                                       follows includes the points of that window
``drain_backpressure``         ``drain_backpressure``  ``sol_ready`` low for 1,400 cycles of every 2,000 through the drain,
                                                       with the next window packet held valid. With three drained beats
                                                       left, the solver holds ``sol_ready`` low for 1,600 cycles. STATUS
                                                       must show every slice idle, while ``win_ready`` stays low and the
                                                       waiting beat is held. Every drained beat is checked, and the waiting
                                                       points load intact after the drain
``exact_sums``                 ``backpressure``        the exact phase below, run with ``sol_ready`` low for 1,400 cycles of
                                                       every 2,000, so that the depth packets of flagged points wait in the
                                                       slice while the points after them expand into the same operand
                                                       slots. Every depth word and drained sum is compared bit for bit
``exact_scale``                ``backpressure``        one point in each slice with H_dd' and its scale exact powers of two
                                                       (below), a drain, a core reset of eight cycles, and the same points
                                                       again, all compared bit for bit
``exact_couplings``            ``backpressure``        two exact points of host 2 in all seven targets and tie points of
                                                       hosts 6 and 7 (below), a run and a drain compared bit for bit
``acc_spacing``                ``workload``            Every host has 12 consecutive points, each in four of the same six
                                                       targets, so one point updates the words of each target's diagonal
                                                       block both in its expansion and in its Schur update, and the next
                                                       point updates them again. A lost or stale update moves a drained sum
                                                       by far more than its tolerance
``acc_cross_lane``             none                    The design's one lane updates a word's halves in two picks, so no two
                                                       lanes ever meet on a word. With three lanes or more the updates of
                                                       ``workload`` would reach both lane pairs
=============================  ======================  =====================================================================

The ``packet_edges`` and ``precision`` runs hold the unit to rules of a packet that is held or ends early and to the precision of the image-space sums.

======================  =======================================================================================================
Case                    Stimulus and checks
======================  =======================================================================================================
``status_held_drain``   the header of a point packet (type 2, five records) and one record, then ``win_valid`` low and
                        CTRL.drain. STATUS must read 0x60 while the drain is held, and the drain that follows the packet's
                        last beat is checked
``status_held_start``   CTRL.start after the header of a point packet, STATUS 0x60, then a STATUS read whose setup phase comes
                        0 to 12 ``clk`` cycles before the packet's last beat, one run for each offset. Every STATUS read from
                        the command to the run's end must show bit 6 or a busy bit
``pair_low_half``       a whole pair packet for host 1 and target 4, then one for the same pair that ends with entry 2's low
                        half, which holds fx and fy doubled and a principal point on the point's own centre, then one point
                        of host 1 in target 4 and a run. H_pd must follow the new low half with the old high half
``sum_probes``          HUBER 0xFFFF, PRIOR 0 and FLOOR +infinity; pairs with M the identity, a translation whose fraction is
                        an odd multiple of 2^-10 pixel, fx = fy = 1/fx = 1/fy = 1 and the principal point on the centre pixel,
                        one point with rho of 1.0 each, over tiles with intensities up to 4095 and gradients over the whole
                        signed 12-bit range. The drained diagonal block and gradient then hold the image-space sums
                        themselves, and each must lie within 2^-8 of the exact sum plus half an FP32 step of it
``residual_probes``     probes as above with a and b far from the intensities and a small HUBER, so that residuals are large
                        and weights below one. Srx, Sry, Sra and Srb are bounded as above
``scene``               several points and targets with weights below one, intensities up to 4095 and gradients up to 600 in
                        magnitude, checked by the accuracy rule
======================  =======================================================================================================

Srr reaches no output of the unit, so no run of this bench checks its precision. ``make test-sums-bound`` drives the residual unit alone with 400 targets at the edges of the legal inputs (gradients of -2048 and 2047 with odd fractions, intensities near 4095, Ih of 4080, a and b at their limits, residuals near 65,000, weights from zero to one) and compares each of the 15 sums with its exact value, and every weight with min(1, h/\|r\|) to 2^-14. The worst sum is Srr at 0.134 x 2^-8. ``make test-sums-bound-fault`` floors the main products to ten fractional bits and must see the check fail. The ``scene`` case fails on the RTL with ten-bit gradients by only 1.3 times its tolerance, and with another draw of points that RTL passes it, so the probes carry the check.

The accumulator checks its own spacing rule (no word updated one, two or four cycles after another update of it) and its bank port claims with assertions, which end any run that breaks them. The model's ``merge_credit`` and ``source_not_reset`` cases are the ``backpressure`` and ``core_reset`` runs.

The ``limits`` run reaches corners of the ports that the other runs leave out.

======================  =======================================================================================================
Case                    Stimulus and checks
======================  =======================================================================================================
``window_corners``      points of one to seven targets in host 0 and of six and seven in host 1, a point packet with a record
                        count of 0 (its two records are dropped), one of 600 records from index 200 in which the last 88
                        overwrite the first, a pair packet that ends after its first entry, one with two beats past its
                        eighth record that look like a point packet, a pair of the host's own slot, a host clear with two
                        beats past its header, the thirteen unknown types with one and three beats, junk in the fields that
                        each header type ignores, a pair (2, 3) that moves sideways alone, so that pz is exactly one, and a
                        pair (3, 5) whose translation is far below the fixed-point step, so that the depth terms of its
                        target underflow in FP32
``fp32_specials``       two points and one on the flat band, run with PRIOR of +inf, of a NaN (0xFFC01234) and of -inf, which
                        flag every point and give H_dd' of +inf, 0x7FC00000 and -inf, then with PRIOR of 0 and FLOOR of -1.0.
                        The flat point then has H_dd' of zero above the floor, so its scale is infinite and its Schur terms
                        NaN, and the drain must show NaN in exactly the 44 sums of its target
``counter_saturation``  2,048 skipped points, one run checked against the model and 31 more, after which SKIPPED reads
                        0xFFFF. Then 65,536 unknown packets, after which ERRORS reads 0xFFFF
======================  =======================================================================================================

Results
-------

All ten runs pass on the RTL of commit 960d99a with ``make bench``, which builds in about two minutes and runs them in 9.1 s together. The ``workload`` run gives ``FIGURE cycles_per_point`` 1097 at ``FIGURE lanes`` 1. Most of the ``limits`` run is the saturation of the two counters. In the whole sign-off run of the clean rebuild at commit dea207f the sign-off's bench check ran the ten runs again and passed at both levels (13 of 13 items at the slice, 14 of 14 at the top), with the same 1,097 cycles a point at one lane.

=======================  ==========  ================
Run                      Wall time   Cycles
=======================  ==========  ================
``workload``             0.72 s      34,328
``backpressure``         1.18 s      57,545
``loads``                0.74 s      36,803
``apb``                  0.48 s      21,253
``core_reset``           0.54 s      25,884
``apb_reset``            0.23 s      10,978
``reject``               0.18 s      8,563
``window_pending``       0.77 s      32,842
``drain_backpressure``   1.27 s      53,860
``limits``               3.03 s      151,621
=======================  ==========  ================

``make bench`` writes the wall time of each run to ``build/bench/times.txt``.

Three altered copies of the spine's register block, built in a scratch folder, show that the new cases fail where they should.

=================================================================  ==================================================
Change                                                             Runs that fail
=================================================================  ==================================================
the loader is not stopped while a command is on its way to the     ``window_pending`` and ``apb``, with ``win_ready``
slices (model mutant ready_while_launched)                         high while the slices are busy
the loader is not stopped while drained beats are still in the     ``drain_backpressure`` alone, in the same way
spine
the clear pass may end before the slices' busy has come back       every run, at power-up, by the check that ``win_ready``
                                                                   stays low for 256 cycles after a reset
=================================================================  ==================================================

The rule that ``win_ready`` stays low while the slices are busy ends with the last packet of the phase, as the bench sees it on the solver port. It used to end when the test task cleared its flag, and at one lane the ``drain_backpressure`` run failed three cycles after the drain's last beat, while the task was still inside an APB read of STATUS and the unit had rightly opened the window. The second change in the table above still fails that run with the rule as it now stands.

An expected NaN changed to 0x7FC00001 in the ``limits`` vectors stops the run at the first NaN word.

The mutant check left ten survivors of the first draw. Each was applied by hand to a scratch copy of the RTL and the ten runs were built against it with Verilator as the sign-off check builds them (unknown initial values made unique, random reset values, assertions off, since that check reads the RTL without them). A change to a register's output was applied at every reader of the register, its own hold path included.

=================================================  ==============================  ================================================
Survivor                                           Verdict                         Reason or run that fails
=================================================  ==============================  ================================================
0: operand B bit 3 stuck at 1 (slice 0 file)       caught                          ``backpressure``, case ``exact_sums``, at every
                                                                                   one of the 55 (lane, source) places that a lane
                                                                                   reads as operand B
6: tie detection of lane 1 multiplier, slice 0     caught                          ``backpressure``, word 6 of the tie point's
                                                                                   H_pd beat is one ulp high
13: ``packet_finished`` set off ``packet_done``    caught                          ``backpressure`` (``exact_sums``) and
                                                                                   ``drain_backpressure``: a flagged point's slot
                                                                                   is freed while its depth packet waits
17: ``packet_head`` stuck at 0 in buffer 0         no change at the ports          buffer 0 writes slice number 0 into bits 59:58
                                                                                   of header beat 3, which the slice's packet
                                                                                   builder always sends as zero
22: ``next_we`` forced high (slice 2)              no change at the ports          every read of a bank then also writes zero to
                                                                                   the word, which its own update or the drain
                                                                                   rewrites four cycles later. The spacing rules
                                                                                   forward any access in between, so no read
                                                                                   sees the zero
23: loader's ``slice_ld_valid`` not reset          no change for a legal reset     the loader and the slice pin registers leave
                                                                                   reset on the same edge, so the stray beat of
                                                                                   the first reset cycle meets a slice in reset.
                                                                                   Only a reset of one cycle, which the
                                                                                   specification leaves undefined, would pass it
24: Huber ``inlier`` inverted (slice 0, unit 0)    no change at the ports          through the hold path the register toggles in
                                                                                   every cycle after its load, and the weight is
                                                                                   read exactly seven cycles later, when the
                                                                                   inverted copy again holds the loaded value
97: divider ``valid[6]`` stuck at 1 (slice 3)      no change at the ports          the stray 1/pz quotients of idle divider slots
                                                                                   overwrite the centre's 1/pz only after the
                                                                                   target's last x quotient has captured it,
                                                                                   because pixels 4 to 7 issue with no gap
98: warp ``tail_busy`` inverted (slice 2)          no change at the ports          the copy toggles, but the next target reaches
                                                                                   W_READY at least 16 cycles after its pixels,
                                                                                   one or two cycles after the tail completes
103: residual ``stage_valid`` not reset (slice 2)  no change for a legal reset     the pixel pipeline empties within six cycles
                                                                                   of reset, and the reset lasts at least eight
=================================================  ==============================  ================================================

All ten runs pass with none of these changes on, also with the sign-off check's build options. The top's whole sign-off runs at commits 24ce8b6, c8ef89c, 7b52e60, c8ff1b3, 45decf5 and c2ed0eb drew the same mutants and left the same seven survivors (17, 22, 23, 24, 97, 98 and 103), with 26 of 30 caught and 17 of 20 in control logic. For 24 and 98 the verdict rests on how that check inverts a register (through its hold path), which the survival of both under the old runs supports: inverting the register's value alone makes 24 fail every run and makes 98 hang. The generator's FP32 check was seen to fail when fx of the exact pairs was set to 3, which makes 1/fx inexact.

At one lane (commit 960d99a) the draw moved. With the vectors of that commit the top's check caught 24 of 30, and 17 of 20 in control logic. Survivors 15, 22, 23, 24, 97, 98 and 103 of the new draw are the changes 17, 22, 23, 24, 97, 98 and 103 above, with the same verdicts, and two were new.

=====================================================  ======================  =============================================
Survivor                                               Verdict                 Reason or run that fails
=====================================================  ======================  =============================================
4: bit 5 of the rounding constant of                   caught                  ``backpressure``, case ``exact_couplings``:
``round_low`` set, lane multiplier of slice 3                                  word 6 of host 6's tie point is 0x4A004101
                                                                               instead of 0x4A004100, because the tie is no
                                                                               longer seen
6: bit 11 of word 4 of the seventh target's            caught                  ``backpressure``, case ``exact_couplings``:
coupling register in operand slot 1 stuck at 0                                 word 4 of the slot 7 beat of host 2's point
(slice 1)                                                                      40 is 0x496E8100 instead of 0x496E8900
=====================================================  ======================  =============================================

Both were applied by hand to a scratch copy of the RTL in which only the named slice uses the changed modules, and the bench was built as ``make bench`` builds it. Each fails the ``backpressure`` run at the word above and passes the nine other runs, and the same stuck bit in operand slot 0 fails it at point 41. With the new case the top's check catches 26 of 30 and 17 of 20. No short test reaches the four survivors that remain, so the first bar is met with no margin. The top's whole sign-off run of the clean rebuild at commit dea207f drew the same mutants and left the same survivors, 15, 22, 23 and 24, and 97, 98 and 103 in control logic, with 26 of 30 caught and 17 of 20 in control logic.

The slice's own mutant check runs the same bench with the mutant in ``u_slice0`` alone. It left five survivors and one in its control set. Each was applied by hand to a scratch copy of the slice's modules that only ``u_slice0`` uses, and the ten runs were built and run as above.

=====================================================  ======================  =============================================
Survivor                                               Verdict                 Reason or run that fails
=====================================================  ======================  =============================================
6: accumulator bank 6 write enable stuck at 1          no change at the ports  as for 22 above: a read of bank 6 also writes
                                                                               zero to the word, after the memory has read
                                                                               it out, and the word's own update or the
                                                                               drain rewrites it four cycles later
7: bit 3 of the residual's ``stage_valid`` resets to   caught                  ``backpressure``, case ``exact_scale``: the
1                                                                              stale centre pixel enters the sums after the
                                                                               reset, and H_dd' of host 0's depth packet is
                                                                               2^20 + 2^16
15: a write of the pair table also grants the warp     no change at the ports  synthesis folds the grant's priority chain
                                                                               under the write, so the changed constant
                                                                               grants the warp in every write cycle. The
                                                                               table is written only while its slice is
                                                                               idle, and the warp reads both entries of a
                                                                               pair again for every target before it uses
                                                                               them
16: reciprocal exponent one low for a significand of   caught                  ``backpressure``, drain of ``exact_scale``:
one                                                                            sum (3,3) of host 0's block of slot 2 is
                                                                               411,864 instead of 274,576
20: ``drain_active`` falls without ``backend_idle``    caught                  every run, at the first drain's STATUS read,
                                                                               with 404 to 416 solver beats of slice 0 still
                                                                               to come
97 (control): ``scale_next`` not reset                 no change at the ports  ``job_take`` sets it before any use, and
                                                                               every other reader is gated by ``active``
=====================================================  ======================  =============================================

All ten runs of the earlier bench and vectors pass on the hand copies of 16 and 20, as the sign-off check found, and all ten runs of the new bench pass on 6. The verdict on 97 rests on reading the RTL alone, since it was not simulated. A first hand copy of 15 put the extra grant under the record unit's request, as the check's message places it, and failed nine runs. The check's own netlist of the mutant (build/signoff/rsu_slice/mutants/mutated.v) shows the changed constant in the multiplexer that the write enable selects, and a hand copy with the warp granted in every write cycle, in all four slices, passed all ten runs. Mutant 7 changes the ports only after a core reset that leaves a pixel with a residual of exactly zero at the head of the sample result buffer, because HUBER reads zero through the reset and every other stale pixel gets zero weight. The generator's FP32 check was seen to stop when PRIOR of ``exact_scale`` was set to 3 x 2^17, which makes the scale inexact. The slice's whole sign-off run at commit fabe353 left survivors 6, 15 and 97 (control), with 28 of 30 caught and 19 of 20 in control logic.

At one lane the slice's whole sign-off run of the clean rebuild at commit dea207f drew again. It caught 28 of 30 and 19 of 20 in control logic, and left three survivors.

=====================================================  ======================  =============================================
Survivor                                               Verdict                 Reason or run that fails
=====================================================  ======================  =============================================
5: accumulator bank 6 write enable stuck at 1          no change at the ports  the change of survivor 6 above
14: a write of the pair table also grants the warp     no change at the ports  the change of survivor 15 above
106 (control): ``wb_kind[l] == WB_TEMP`` stuck at 1    no change at the ports  only a temp write-back carries an index above
in the write enable of ``temp[23]`` alone                                      7. Coupling and scaled words carry 0 to 7 and
                                                                               every other tag 0, so the enable is unchanged
                                                                               once a reset has cleared the tag pipe, and
                                                                               every program writes temp 23 (program cycle
                                                                               35) before its first read (cycle 56). Stuck
                                                                               for every temp, the compare fails all ten
                                                                               runs at H_dd' and b_d of slice 0's first
                                                                               depth packet
=====================================================  ======================  =============================================

Survivors 5 and 14 are the changes 6 and 15 above under new numbers. The check's messages name the same lines as before (line 117 of ``rtl/slice/rsu_acc.sv``, ``next_we[6]`` stuck at 1, and line 35 of ``rtl/slice/rsu_fe_pairs.sv``, bit 2 of a constant in the logic of ``read_grant``), and neither file has changed since commit fabe353. Their verdicts rest on the hand copies above, which were not built again at one lane. The check's netlist of mutant 106 (build/signoff/rsu_slice/mutants/mutated.v of that run) applies the change to the write enable of ``temp[23]`` alone. A hand copy with the term stuck for ``temp[23]`` alone, in ``u_slice0`` only, passed all ten runs, and a copy with it stuck for every temp failed all ten.

Coverage over the ten runs, as the sign-off coverage check counts it, is below. The first two columns are of the RTL before the change to one lane. The first is that of the seven runs before the cases above were added, and neither of the two includes ``exact_scale`` or the STATUS read. The last two are the slice's and the top's whole sign-off runs of the clean rebuild at commit dea207f, at one lane, with every case above.

============  ========================  ========================  ========================  ==========================
Measure       Seven runs                Ten runs                  Slice, dea207f            Top, dea207f
============  ========================  ========================  ========================  ==========================
lines         99.02 % (2,927 of 2,956)  99.43 % (2,939 of 2,956)  99.38 % (2,744 of 2,761)  99.45 % (3,066 of 3,083)
branches      97.54 % (951 of 975)      98.56 % (961 of 975)      98.41 % (928 of 943)      98.58 % (1,041 of 1,056)
============  ========================  ========================  ========================  ==========================

The ten runs newly reach the saturating counter add, the infinity and NaN results of the FP32 adder, multiplier and reciprocal, and the 1/pz quotient of exactly one in the warp. In the runs at commit dea207f 15 branches stay unreached at both levels, all in the slice:

=======================================  ===============================================================================
Branch                                   Reason
=======================================  ===============================================================================
``default`` of the state machines in     no input leads to an unused state code
``rsu_fe_ctrl``, ``rsu_fe_record``,
``rsu_fe_warp`` and ``rsu_out_packet``
``rsu_fe_warp``, second pair read        the warp is the table's last reader by priority, and no run has another
refused                                  reader ask in exactly the cycle after the warp's first read
``rsu_fe_residual``, pair read refused   no run has the record unit ask for the table, or a pair packet write it,
                                         in a cycle in which the residual unit asks
``rsu_fe_residual``, pair data late      the pair table always answers a granted read in the next cycle
``rsu_out_packet``, drained header or    no run has found the output buffer full at a drained header or pad beat,
pad beat held back (two branches)        since the drain issues its words against the buffer's room
``rsu_fe_huber``, saturated weight       needs \|r\| above h by less than the divider's step, inside the band that test
                                         points keep clear of
``rsu_fp_add``, infinity from the        needs an infinite first operand, which the expansion's sums never give
first operand
``rsu_fp_add``, near result below the    needs a cancellation to below 2^-126 in an accumulator, which no test point
smallest normal                          is built to give
``rsu_fp_add``, overflow                 needs a finite result above the FP32 range, for which the model, in double
                                         precision, gives no expected value to compare
``rsu_fp_mul``, infinite product         the one infinite operand, the flat point's scale, meets only zero H_pd
                                         terms, and an overflow has no expected value, as for the adder
``rsu_fp_mul``, product rounded up to    needs a product within half an ulp of 2^-126
the smallest normal
=======================================  ===============================================================================

Sign-off mutant check on the gated RTL
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off mutant check on the gated RTL (commit d7f936e and later) drew new mutants at both levels and passed both bars.

=======  ===================  ===================  =====================  =====================
Level    Caught, 1.0          Control, 1.0         Caught, gated RTL      Control, gated RTL
=======  ===================  ===================  =====================  =====================
slice    28 of 30             19 of 20             27 of 30               19 of 20
top      26 of 30             17 of 20             28 of 30               17 of 20
=======  ===================  ===================  =====================  =====================

Nine mutants survived. Six of them were applied by hand to a scratch copy of the RTL, outside the repository, and the unit test of their part of the slice was run against it, ``make test-backend`` for the back end and ``make test-front`` for the front end and the slice's control. A change in one of the slice's modules was made in every instance of the module.

==============================================  ======================  ===================================================
Survivor                                        Verdict                 Reason
==============================================  ======================  ===================================================
slice 6: accumulator bank 6 write enable        no change at the ports  every read of bank 6 also writes zero to the word,
stuck at 1 (``next_we[6]``, line 116 of                                 because a read selects no unit's write data. The
``rtl/slice/rsu_acc.sv``)                                               memory still returns the old word, and the op's
                                                                        own write-back, or the drain's clearing write,
                                                                        rewrites it four cycles later. A read of the same
                                                                        word one, two or four cycles later is never issued
                                                                        (spacing rules), one three cycles later is
                                                                        forwarded, and a core reset between the two is
                                                                        followed by the clear pass
slice 14: a write of the pair table also        no change at the ports  the check's netlist of this draw puts the changed
grants the warp (line 42 of                                             constant on the grant that the table's write enable
``rtl/slice/rsu_fe_pairs.sv``)                                          selects, as for survivor 15 of 1.0. Pair entries
                                                                        are written only while the slice's ``busy`` is low,
                                                                        and then the warp is idle with its tail done. An
                                                                        idle warp only loads its matrix and base registers
                                                                        from the stray data, and the first read of every
                                                                        target loads them again before the base products
                                                                        use them
slice 33: bit 5 of slot 1's Schur scale         reachable               every Schur term of a point held in point slot 1
inverted (``g_scale[1].scale_word``)                                    is off by 2^-18 of its value, far inside the
                                                                        bench's tolerance. The bench compares Schur terms
                                                                        exactly only in ``exact_scale``, with one point a
                                                                        slice, which does not take slot 1
slice 111 (control): ``drain_active`` falls     reachable               ``busy`` falls while the drain's last beat still
while ``out_valid`` is high (line 213 of                                waits in the out pin register, against the slice
``rtl/slice/rsu_slice.sv``)                                             interface. At the unit the beat waits there while
                                                                        the solver holds ``sol_ready`` low at the end of a
                                                                        drain. STATUS then shows the slice idle, and once
                                                                        the other slices are idle a start or drain written
                                                                        in that time is taken where it must be ignored.
                                                                        The spine keeps ``win_ready``
                                                                        low, since its own buffer of that slice still
                                                                        holds the beat's three other quarters
top 11: bit 14 of operand B stuck at 0 when     reachable               the check's netlist forces the bit when lane 0
lane 0 reads source 34 (``value_b``, slice 3)                           reads temp 2 as operand B. At one lane temp 2 holds
                                                                        ey, rp and jy1 in turn, which are read as B by the
                                                                        products jdy, jx0, jy1, px1 and py1. The bench's
                                                                        exact phases give these values few significant
                                                                        bits, so bit 14 is never set there
top 17: ``packet_head`` stuck at 0 in buffer 0  no change at the ports  as in 1.0: buffer 0 writes slice number 0 into
                                                                        bits 59:58 of header beat 3, which the slice
                                                                        always sends as zero
top 97 (control): warp ``tail_busy`` inverted   no change at the ports  survivor 98 of 1.0. The gated RTL leaves the
(slice 2)                                                               register's logic as it was
top 102 (control): residual ``stage_valid``     no change for a legal   survivor 103 of 1.0. The register still shifts in
not reset (slice 2)                             reset                   ``pixel_start``, which is low from the second cycle
                                                                        of a reset, so it empties within six cycles
top 109 (control): the multiplier's             no change for a legal   its input is ``phase[9:4] != 0``, and ``phase`` is
``operand_valid`` not reset                     reset                   reset, so the register is zero from the second
(``u_residual.u_sums.u_main``, slice 2)                                 cycle of a reset on. A legal reset lasts at least
                                                                        eight cycles
==============================================  ======================  ===================================================

Two unit tests were added or extended for the reachable survivors.

- The back end's ``exact`` test (``tests/backend``) sends points whose every FP32 operation is exact, in any order of evaluation, and compares the depth packets and both drained hosts bit for bit. The Jacobians are small integers, and each of six points has an H_dd' that is a power of two (4, 8 or 16), so the scale and every Schur term are exact. Successive points take both point slots, and three of them have two targets, which fills off-diagonal blocks. Two flagged points have Jd_y = (1 + 2^-9)/4, whose mantissa has bit 14 set. The generator stops unless every expected word is an FP32 value. ``make test-backend`` runs the test at one, two and four lanes, with random ``out_ready``.
- The front end's test (``tests/front``) holds ``out_ready`` high only one cycle in eight during a drain, so the drain's last beat waits at ``out_valid``. In every cycle ``busy`` must be high while ``out_valid`` is high, and the drain must give exactly two packets.

============================================  ==========================================================  ========================
Hand copy                                     Result with the change                                       Unchanged RTL
============================================  ==========================================================  ========================
slice 6: bank 6 write enable register loads   every back-end run passes with assertions off. With them     all pass
``next_we`` with bit 6 set                    on, as ``make test-backend`` builds, the
                                              accumulator's assertion "bank data used without an enabled
                                              read" stops the first run at cycle 253
slice 14: grant bit 2 set in every write      ``make test-front`` passes                                   passes
cycle
slice 33: slot 1's scale read with bit 5      ``exact`` fails at one lane with 348 errors, the first at     all pass
inverted                                      sum 0 of host 0 (0.749999 instead of 0.75). ``basic`` and
                                              ``throughput`` pass at one lane
slice 111: ``!out_valid`` dropped from the    ``make test-front`` fails: ``busy`` is low for three          passes
fall of ``drain_active``                      cycles while the last beat waits, and the drain is seen to
                                              give one packet
top 11: bit 14 of lane 0's operand B cleared  ``basic`` already fails at one lane with 109 errors (depth    all pass
when it reads source 34                       word 0 of point 4 is 6.31972e10 instead of 6.31071e10,
                                              tolerance 6.16e7). ``exact`` fails with 21 errors, the
                                              first at H_dd' of point 19 (1.125 instead of 1.12549)
top 109: ``operand_valid`` not reset in       ``make test-front`` passes                                   passes
every instance of the multiplier
============================================  ==========================================================  ========================

The unit tests were built with the makefiles' own options, which keep the RTL's assertions, while the sign-off check reads the RTL without them. For survivor 6 the back end was also built with ``--no-assert``. Survivors 17, 97 and 102 were not simulated again, and their verdicts rest on the reasons of 1.0 and on reading the gated RTL. The effect of survivor 111 at the unit was found by reading the RTL of the slice and the spine and was not simulated, because the bench has no case that writes a command while a drain's last beat waits. The sign-off mutant check was not run again with the new tests, since it runs only the bench, so its figures above are unchanged.

The metal-only ECO of commit b54745a drew the same 50 mutants from its patched RTL as the top's configuration did from the released RTL, none of them on ``cfg_stale``. The flag, now in the RTL, is covered by ``make test-configuration-pins``, which compares the configuration pins of ``rsu_regs`` with a copy that has the flag taken back out, cycle by cycle, and by ``make test-configuration-pins-first``, which shows that test failing on the plan's first version of the gate.

The repaired RTL of commit 76c9187 moved the draws. With the runs ``packet_edges`` and ``precision`` added, the slice's check caught 28 of 30 and 19 of 20 (survivors 6 and 33, and 111 in control logic), and the top's 29 of 30 and 17 of 20 (survivor 16, and 97, 102 and 109 in control logic), in the function checks that CI runs (``signoff run --only lock,design,bench,mutants,coverage``). Survivors 6, 97, 102, 109 and 111 are the changes analysed above. Two are new and were not analysed in this work: slice 33, bit 5 of ``scale_word`` of the point sequencer's second scale slot inverted (line 227 of ``rtl/slice/rsu_be_point.sv``), and top 16, ``packet_head`` of slice 0's merge buffer stuck at zero (line 108 of ``rtl/spine/rsu_merge_buffer.sv``).

Not checked
-----------

- The order of packets between slices, beyond their matching per slice. The merge's rotation rule is not checked.
- Which extra requests a slice makes for targets that are rejected later, beyond their number and their coordinates.
- The exact value of a drained sum beyond the tolerance, which also covers the order of accumulator updates.
- Scan, and any clock other than the functional ``clk`` and ``pclk``.
- Saturation of FLAGGED and REJECTED, because 65,535 flagged points or rejected targets take several hundred thousand cycles of expansion or warp in each slice.
- APB accesses that overlap a rising edge of ``rst_n``, which may complete either way.
