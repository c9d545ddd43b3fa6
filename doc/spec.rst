RSU specification
=================

The residual and Schur unit (RSU) linearizes the photometric bundle adjustment of an eight-slot keyframe window. For every point of the window it warps an eight-pixel pattern into each target frame that sees the point, fetches intensity and gradients from the chip's pyramid cache, forms Huber-weighted residuals with affine brightness, and accumulates the Gauss-Newton normal equations of the frame parameters with the inverse depth of every point eliminated by its Schur complement. The solver receives the reduced system as drained blocks and the depth terms of every point for back-substitution.

The unit is four copies of one hardened partition, the slice (``rsu_slice``), placed around a central spine (``rsu_spine``) that is logic of the top level (``rsu``). Slice i serves host slots 2i and 2i+1, and owns up to 512 points.

Names, clocks and modes
-----------------------

============================  =====================================================
Item                          Value
============================  =====================================================
top level                     ``rsu``
hardened partition            ``rsu_slice``, instances ``u_slice0`` (south-west), ``u_slice1`` (north-west), ``u_slice2`` (north-east), ``u_slice3`` (south-east)
spine                         ``rsu_spine``, instance ``u_spine``
core clock                    ``clk``, 909 ps (1.1 GHz)
APB clock                     ``pclk``, 5 ns, asynchronous to ``clk``
resets                        ``rst_n`` (core), ``presetn`` (APB), both active low
modes                         ``func``, and ``shift`` (both clocks at 10 ns, ``scan_en`` high)
sizing parameter              ``LANES``, FP32 multiply-add lanes per slice, 1 to 5
============================  =====================================================

The slow corner is SS at 0.63 V and 100 C. Hold is also checked at FF. Clock uncertainty is 30 ps for setup and 8 ps for hold.

Unit ports
----------

=====================  =====  ==========  ============================================
Port                   Dir    Width       Use
=====================  =====  ==========  ============================================
``clk``                in     1           core clock
``rst_n``              in     1           core reset, active low, asynchronous assertion allowed
``win_valid``          in     1           window stream beat valid
``win_ready``          out    1           window stream beat accepted
``win_data``           in     128         window stream beat
``win_last``           in     1           last beat of a window packet
``sol_valid``          out    1           solver stream beat valid
``sol_ready``          in     1           solver stream beat accepted
``sol_data``           out    256         solver stream beat
``sol_last``           out    1           last beat of a solver packet
``smpN_req_valid``     out    1           sample request valid, N = 0 to 3 (one set a slice)
``smpN_req``           out    32          sample request
``smpN_rsp``           in     144         sample response, four cycles after the request
``pclk``               in     1           APB clock
``presetn``            in     1           APB reset, active low, synchronous to ``pclk``
``apb_psel``           in     1           APB select
``apb_penable``        in     1           APB enable
``apb_pwrite``         in     1           APB write
``apb_paddr``          in     12          APB byte address
``apb_pwdata``         in     32          APB write data
``apb_prdata``         out    32          APB read data
``apb_pready``         out    1           APB ready
``apb_pslverr``        out    1           APB error
``scan_en``            in     1           scan shift enable
``scan_in``            in     36          scan chain inputs
``scan_out``           out    36          scan chain outputs
=====================  =====  ==========  ============================================

A beat is transferred on a rising edge of ``clk`` at which valid and ready are both high. A source keeps valid, data and last unchanged until the beat is taken. The sample ports have no ready: a request is taken whenever ``smpN_req_valid`` is high, and the cache answers it at a fixed latency.

``scan_in[31:0]`` and ``scan_out[31:0]`` carry the slices' chains, slice i on bits 8i+7 to 8i. Bits 35 to 32 carry the spine's chains: bits 32 to 34 in ``clk``, bit 35 in ``pclk``. In functional mode ``scan_en`` is low and ``scan_out`` has no meaning.

Window stream
-------------

The window source writes pair parameters and points into the slices, and clears a host's points. Every packet starts with a header beat and ends with the beat that has ``win_last`` high.

=========  ================================================================
Bits       Header field
=========  ================================================================
127:124    type: 1 pair, 2 points, 3 host clear; other values are dropped
123:121    host slot (slice = host slot / 2)
120:118    target slot (pair packets)
117:109    first point index (point packets)
108:99     record count (point packets, 1 to 512)
98:0       zero
=========  ================================================================

A pair packet has eight record beats after its header: the four 256-bit entries of the pair (host slot, target slot), each as its low half then its high half. A point packet has one record beat for each point, written at indices first, first+1 and so on, modulo 512. The record's host bit is replaced by bit 0 of the header's host slot. A host clear packet is its header alone, and marks every point of that host in its slice invalid. A packet whose beat count does not match its header is taken as it comes: records past the stated count are dropped, and a packet that ends early writes what it carried. A packet of type 0 or 4 to 15 is read to its last beat and dropped, and ``ERRORS.window`` counts it.

``win_ready`` is low while the core is in reset, while the clear pass runs, while any slice is running or draining, and until every packet of the run or drain has left the spine for the solver port. A start (``CTRL.start``) is held back until the loader is between packets and every record it has taken is written. Tables and points therefore never change during a run.

Point record
~~~~~~~~~~~~

=========  ======================================================
Bits       Field
=========  ======================================================
127:113    zero
112        host (0 for slot 2i, 1 for slot 2i+1)
111:104    target mask, bit t for slot t; the host's own bit is ignored
103:92     u, integer pixel column in the host image
91:80      v, integer pixel row in the host image
79:64      inverse depth rho, unsigned Q4.12
63:0       host intensity of pattern pixel k in bits 8k+7:8k, 8 bits
=========  ======================================================

The pattern offsets (du, dv) for k = 0 to 7 are (0,-2), (-1,-1), (1,-1), (-2,0), (0,0), (2,0), (-1,1), (0,2). Pixel 4 is the point itself. The host intensity in the cache's 12-bit scale is Ih = 16 x the record's 8-bit value.

Each of the 512 entries has a valid bit in flip-flops, set when a record is written and cleared by a core reset and by a host clear of its host. A run processes the valid entries in index order.

Pair table
~~~~~~~~~~

Each pair (host h of the slice, target slot t) has four 256-bit entries at table address 32h + 4t + e, e = 0 to 3. Word n of an entry is bits 32n+31:32n.

=====  ====================================================================
Entry  Words 0 to 7
=====  ====================================================================
0      M00, M01, M10, M11, M20, M21 (signed Q4.28), M02, M12 (signed Q16.16)
1      M22 (signed Q16.16), kx, ky, kz (signed Q16.16), a (signed Q4.28), b (signed Q16.16), zero, zero
2      fx, fy, cx, cy, 1/fx, 1/fy (FP32), kx, ky (FP32)
3      kz (FP32), zero
=====  ====================================================================

M is K_t R K_h^-1 and k is K_t t, with R and t taking host coordinates to target coordinates and K the pinhole intrinsics. a and b are the affine brightness of the pair: the host intensity Ih is predicted as a Ih + b in the target. The entries for the host's own slot are never read.

Solver stream
-------------

Every packet starts with a header beat. Data beats carry eight FP32 words, word n in bits 32n+31:32n.

==========  =======================================================================
Bits        Header field
==========  =======================================================================
255:252     type: 1 depth terms, 2 drained block
251:249     host slot
248:240     point index (depth packets)
239:232     used targets, bit t for slot t (depth packets)
231         below floor: no Schur update was made (depth packets)
230:0       zero
==========  =======================================================================

A depth packet follows every point that has at least one used target. Its first data beat holds H_dd' (word 0) and b_d (word 1), the rest zero. Then comes one beat for each used target in ascending slot order, holding H_pd of that target in parameter order (word n for parameter n).

A drained block packet holds the 1,652 sums of one host in the drain order below, two sums to a 64-bit word and four words to a beat (word 0 of the beat in bits 63:0, and the lower-numbered sum of a word in its low half). The packet is the header and 207 data beats, the last of which carries 1,652 - 206 x 8 = 4 sums and zeros.

Packets from different slices never interleave. The merge serves the slices round robin by packet. The order of packets from one slice is the order in which the slice produced them.

Sample port
-----------

A request presented in cycle n is answered in cycle n+4 on the response port of the same slice.

=======  ==========================================
Bits     Request field
=======  ==========================================
31:27    zero
26:24    target slot
23:12    y, integer row
11:0     x, integer column
=======  ==========================================

The response holds four neighbours q = 0 to 3 at (x,y), (x+1,y), (x,y+1), (x+1,y+1), neighbour q in bits 36q+35:36q: intensity I in 11:0 (unsigned), gradient gx in 23:12 and gy in 35:24 (signed, intensity units per pixel). The response port's value is read only in the cycle that answers a request.

APB registers
-------------

The APB slave is APB3. Accesses to the core registers take at least six ``pclk`` cycles, since each crosses into the ``clk`` domain and back. Every address not listed, and every write to a read-only register, completes with ``apb_pslverr`` high and no effect. Reads of write-only bits return zero.

=======  ===========  ====  ==============================================================
Offset   Name         Acc   Fields
=======  ===========  ====  ==============================================================
0x000    ID           RO    0x52535501
0x004    CTRL         WO    bit 0 start, bit 1 drain
0x008    STATUS       RO    bits 3:0 slice busy, bit 4 clear pass, bit 5 loader in a packet, bit 6 start or drain held back
0x00C    HUBER        RW    bits 15:0 Huber threshold h, unsigned Q12.4 intensity units
0x010    PRIOR        RW    FP32 prior added to every H_dd
0x014    FLOOR        RW    FP32 floor of H_dd' below which no Schur update is made
0x018    IMAGE        RW    bits 11:0 width W, bits 27:16 height H, in pixels
0x01C    SKIPPED      RO    points with no used target since reset, 16 bits, saturating
0x020    FLAGGED      RO    points below floor since reset, 16 bits, saturating
0x024    REJECTED     RO    (point, target) pairs rejected since reset, 16 bits, saturating
0x028    ERRORS       RO    bits 15:0 window packets of unknown type since reset, saturating
0x02C    CONFIG       RO    bits 2:0 LANES, bits 6:4 slices - 1 (3)
=======  ===========  ====  ==============================================================

RW registers reset to zero, except IMAGE, which resets to W = 640 and H = 480. Writing CTRL with start set starts a run in every slice, and with drain set a drain of every slice. A start or drain written while any slice is busy, or during the clear pass, is ignored. Both bits set together start a run, and the drain is ignored. The registers are in the ``clk`` domain and are reset by ``rst_n``.

Run
---

On a start, each slice processes its valid points in index order. For each point it takes the targets t of its mask, in ascending slot order, with t not the host's own slot. A point with no such target is skipped and counted in SKIPPED, and makes no packet.

Warp
~~~~

For pattern pixel k at (uk, vk) = (u + du_k, v + dv_k), the projection is

    p = M [uk, vk, 1]^T + k rho,

computed exactly in fixed point. The warped position is x = px / pz, y = py / pz, with an error below 2^-10 pixel, truncated to eight fractional bits. The integer parts (floor) address the cache and the fractional parts fx, fy (0 to 255, in 256ths) weight the bilinear interpolation.

The target is rejected for this point, and counted in REJECTED, when any pattern pixel has pz below 2^-8, or floor(x) outside 0 to W-2, or floor(y) outside 0 to H-2. A rejected target makes no residual, no sum and no depth term, and is not a used target. A point whose targets are all rejected counts as skipped.

No request of a rejected target reaches the sample port with coordinates outside the image.

Residual
~~~~~~~~

For each pixel the bilinear value of the four neighbours gives I, gx and gy:

    I = ((256-fx)(256-fy) I0 + fx (256-fy) I1 + (256-fx) fy I2 + fx fy I3) / 65536

with 16 fractional bits kept, and the same for gx and gy. The residual and Huber weight are::

    r = I - (a Ih + b),    w = 1 if |r| <= h, else h / |r|,

with w held to 2^-14. The image-space sums of the target are, over the eight pixels:

=========  ===================  =========  ===================
Sum        Value                Sum        Value
=========  ===================  =========  ===================
Sxx        sum w gx gx          Saa        sum w Ih Ih
Sxy        sum w gx gy          Sab        sum w Ih
Syy        sum w gy gy          Sbb        sum w
Sxa        -sum w gx Ih         Srx        sum w r gx
Sxb        -sum w gx            Sry        sum w r gy
Sya        -sum w gy Ih         Sra        -sum w r Ih
Syb        -sum w gy            Srb        -sum w r
Srr        sum w r r
=========  ===================  =========  ===================

Each is formed in fixed point to 2^-8 of its unit or better, and converted to FP32 with round to nearest even.

The sums take I, gx and gy with their 16 fractional bits and r exactly. Because Ih is a multiple of 16, r has 24 fractional bits, and \|r\| < 2^17. The terms w gx and w gy are kept exactly with 30 fractional bits, and w r is truncated to 30 fractional bits, where \|w r\| < 2^12 since w = h/\|r\| for \|r\| above h. Each product of these terms with gx, gy, r or Ih is truncated to 16 fractional bits, and the sums are accumulated with 16 fractional bits in 50 bits. A pixel's term is then within 2^-16 of exact for Sxx to Syb, and within 2^-16 + 2^-30 \|r\| for Srr, the largest case. Over the eight pixels Srr stays within 8 (2^-16 + 69,504 x 2^-30), below 0.17 x 2^-8, and Saa, Sab and Sbb are exact.

Expansion
~~~~~~~~~

The rest is FP32 arithmetic. Multiplications and additions round to nearest even. Subnormal inputs are taken as zero with their sign. A result is rounded first, and is flushed to zero with its sign when its rounded magnitude is below 2^-126. A NaN result is 0x7FC00000.

The centre pixel (k = 4) gives xc, yc and zinv = 1 / pz. With rho' = rho zinv, dx = xc - cx, dy = yc - cy, un = dx (1/fx) and vn = dy (1/fy) (the table's 1/fx and 1/fy), the geometric Jacobian is

    Jx = [fx rho', 0, -rho' dx, -dx vn, fx + dx un, -fx vn]
    Jy = [0, fy rho', -rho' dy, -(fy + dy vn), dy un, fy un]
    Jd = zinv [kx - xc kz, ky - yc kz]

This is fx [rho', 0, -rho' un, -un vn, 1 + un^2, -vn] and fy [0, rho', -rho' vn, -(1 + vn^2), un vn, un] with fx un and fy vn formed as dx and dy, so 1/fx and 1/fy enter only through un and vn. For a table whose 1/fx and 1/fy are the reciprocals of fx and fy the two forms agree to rounding. The warp takes kx, ky and kz from entry 1 (Q16.16), and Jd takes them from entries 2 and 3 (FP32).

The parameters of a target are its six pose terms and the affine terms a and b, in that order. With G = [[Sxx, Sxy], [Sxy, Syy]] and J = [Jx; Jy]:

=====================  ===========================================================
Term                   Value
=====================  ===========================================================
H pose, pose (6x6)     J^T G J
H pose, a and b        J^T [[Sxa, Sxb], [Sya, Syb]]
H a and b (2x2)        [[Saa, Sab], [Sab, Sbb]]
b pose                 J^T [Srx, Sry]
b a and b              [Sra, Srb]
H_pd pose (6)          J^T G Jd
H_pd a and b           [Sxa Jd_x + Sya Jd_y, Sxb Jd_x + Syb Jd_y]
H_dd (added)           Jd^T G Jd
b_d (added)            Jd^T [Srx, Sry]
=====================  ===========================================================

The upper triangle of the 8x8 H of the target is added to the host's diagonal block of that target, and b to its gradient. H_dd and b_d add up over the point's used targets.

Schur update
~~~~~~~~~~~~

After the point's last used target, H_dd' = H_dd + PRIOR. FLOOR must not be a NaN. If H_dd' is below FLOOR, or is not finite, the point makes no Schur update, its depth packet has the below-floor bit set, and FLAGGED counts it. Otherwise, with s = 1 / H_dd', for every pair of used targets t1 <= t2:

    D(t1, t2) -= H_pd(t1) (s H_pd(t2))^T      (upper triangle where t1 = t2)
    g(t) -= H_pd(t) (s b_d)

The reciprocal is correct to 2^-20 relative.

Accumulator
~~~~~~~~~~~

Each host keeps 1,652 FP32 sums. Its targets are the seven other slots, numbered j = 0 to 6 in ascending slot order. In drain order the sums are:

- for j = 0 to 6: the diagonal block of target j (36 sums, upper triangle row by row: (0,0), (0,1) ... (0,7), (1,1) ... (7,7)), then the gradient of target j (8 sums);
- for every j1 < j2, in the order (0,1), (0,2) ... (0,6), (1,2) ... (5,6): the off-diagonal block with rows of target j1 and columns of target j2 (64 sums, row by row).

Sum n of the drain order is in 64-bit word n/2 of the host, in the low half for even n. Words are stored in eight banks of 256 words, bank = word address mod 8. The word address of a host's word is chosen by the design and is not visible at the ports.

The accumulators are cleared by a pass of 256 cycles after every core reset, during which STATUS shows the clear pass and no start or drain is taken. The order of updates of one sum within a run is not specified, so a sum may differ from the model's in its last bits.

Drain
~~~~~

A drain sends the drained block packet of host 2i, then that of host 2i+1, from every slice, and sets every sum it sends to zero. Depth packets and drain packets never overlap, since a drain is taken only while the slices are idle.

Slice ports
-----------

Every slice pin is registered on both sides, a flip-flop in the slice and a flip-flop in the spine, with no logic between. The exceptions are the clock, the scan pins and ``slice_index``, which the top ties to the instance's number, so one partition serves all four places.

=====================  =====  =====  ==============================================
Pin                    Dir    Width  Use
=====================  =====  =====  ==============================================
``clk``                in     1      core clock
``rst_n``              in     1      synchronous reset from the spine, active low
``slice_index``        in     2      slice number i, tied at the top
``scan_en``            in     1      scan shift enable
``scan_in``            in     8      scan chain inputs
``scan_out``           out    8      scan chain outputs
``ld_valid``           in     1      load beat valid, one each cycle at most, no back-pressure
``ld_kind``            in     2      0 point record, 1 pair half, 2 host clear
``ld_addr``            in     10     point index (8:0); pair {entry address 5:0, half}; host (0)
``ld_data``            in     128    record or half entry (half 0 is bits 127:0 of the entry)
``start``              in     1      one-cycle start of a run
``drain``              in     1      one-cycle start of a drain
``busy``               out    1      clear pass, run or drain in progress
``cfg_huber``          in     16     HUBER
``cfg_prior``          in     32     PRIOR
``cfg_floor``          in     32     FLOOR
``cfg_width``          in     12     IMAGE width
``cfg_height``         in     12     IMAGE height
``ev_skip``            out    1      one-cycle pulse for each skipped point
``ev_flag``            out    1      one-cycle pulse for each point below floor
``ev_reject``          out    1      one-cycle pulse for each rejected (point, target)
``out_valid``          out    1      packet beat valid
``out_ready``          in     1      packet beat accepted
``out_data``           out    64     packet beat
``out_last``           out    1      last beat of a packet
``smp_req_valid``      out    1      sample request valid
``smp_req``            out    32     sample request
``smp_rsp``            in     144    sample response
=====================  =====  =====  ==============================================

Both ends of ``out_valid`` and ``out_ready`` are registered, so a beat moves when ``out_valid`` and the slice's registered copy of ``out_ready`` are both high. The spine counts the beat by its own ``out_ready`` of two cycles before, and keeps room in its buffer for every beat that its last two readies can still bring.

A start or drain keeps the window closed from the cycle it is sent until the spine sees ``busy``, because ``busy`` reaches the spine three cycles after the pulse. After a core reset the spine takes the slices as busy until a settling time has passed and every ``busy`` is low, so no beat or command reaches a slice during its clear pass.

A slice packet is the solver packet cut into 64-bit beats, beat 4n+m carrying bits 64m+63:64m of solver beat n, so every slice packet is a multiple of four beats. ``out_ready`` reaches the slice through its pin register, so the slice keeps a skid buffer of at least two beats behind ``out_valid``. ``busy`` rises in the cycle after ``start`` or ``drain`` reaches the slice's pin register, and falls only when the last packet beat of the run or drain has left the slice and every accumulator update is written. ``start`` and ``drain`` while ``busy`` is high are ignored. The configuration pins are static during a run.

The sample round trip is nine cycles in every slice, from the edge that launches the request from the slice's pin register to the edge that captures the response in it. A slice therefore issues a request only when its response buffer has a free entry reserved for it.

Resets
------

Every flip-flop resets synchronously. ``rst_n`` is synchronized into ``clk`` by two stages and reaches the spine and every slice as a registered reset of equal depth, four cycles after it is sampled low. ``rst_n`` must stay low for at least eight ``clk`` cycles. A shorter pulse is not defined.

While the core is in reset, ``win_ready``, ``sol_valid`` and every ``smpN_req_valid`` are low, and responses in flight are dropped. The window source and the solver are reset with the unit, so both streams restart at a packet boundary. The valid bits, configuration and counters are reset, and the point store, the pair table and the accumulators keep what the memories hold, the accumulators being cleared by the clear pass that follows.

``presetn`` resets the ``pclk`` side of the APB slave directly, so the slave leaves reset on the same edge as the bus. The ``clk`` half of the APB handshake is reset by ``presetn`` through a two-stage synchronizer, and is not reset by ``rst_n``. While the core is in reset, it answers every request with ``apb_pslverr`` high and no effect. While only the APB side is in reset, the core runs on, and a request that the ``clk`` side has already seen completes with the data that it was issued with. Its result is not returned to the bus, and no other request is seen.

Accuracy
--------

The reference model computes the unit's results in double precision from the same inputs, with the warped positions held to eight fractional bits. A drained sum is correct when it lies within 2^-10 of the largest magnitude of its block (or gradient) in the model, and a depth term when it lies within 2^-10 of the largest magnitude among the terms of its packet. A sum or term is also correct when it lies within the FP32 rounding of the operations that formed it, 2^-24 of the magnitude of each operation's result summed over those operations, since no FP32 evaluation meets the first bound where the Schur update nearly cancels a block (a point with one target, whose pose block cancels almost whole). Test points are chosen away from the rejection and floor limits, so both sides decide alike.

Size and throughput
-------------------

The design is built with ``LANES`` = 1. A stream of points, each seen in four targets, retires a point every 1,097 cycles in every slice, which is 1,097 lane cycles against the limit of 1,126. The figure and the limit are means over a stream of points, since a single point's time depends on its targets. The lane trial (run record Lane counts one to five) synthesized the whole slice and ran the testbench's ``workload`` at every count that the specification allows. The limit is met at one, two and four lanes and missed at three and five, where the unpaired lane has no partner for the paired word updates and takes only operations that update no sum.

=====  ======================  ============  ===========
Lanes  Cycles a point (mean)   Lane cycles   Slice cells
=====  ======================  ============  ===========
1      1,097                   1,097         80,991
2      556                     1,112         89,401
3      508                     1,524 (miss)  102,025
4      281                     1,124         104,867
5      265                     1,325 (miss)  120,190
=====  ======================  ============  ===========

One lane comes nearest the estimate of 68,000 cells. The unit table below is release 1.0's slice, whose narrower front end and hold multiplexers gave 95,135 cells at one lane (run record Lane count at the specification's size).

=================================  ===============  =========
Unit                               Cells            Estimate
=================================  ===============  =========
slice, front end                   48,426
slice, back end                    44,229
slice, pin registers and glue      2,480
slice                              95,135           68,000
spine                              13,250
top-level port buffers and ties    2,003
top-level logic                    15,253           30,000
=================================  ===============  =========

The counts come from synthesis with the hierarchy kept after optimization across it. The front end (warp, sample, residual, point store, record and control) forms the residuals in fixed point, and its warp and residual units alone have 32,245 cells. The back end keeps two points' operands in a register file of 15,090 cells, so that a point's expansion can issue while the previous point waits for its depth reciprocal. Every flip-flop is a scan flop. The spine holds one packet of each slice in its merge buffers and one relay stage each way in its sample relays, which is less logic than the estimate assumed. The run record gives the count of each unit.
