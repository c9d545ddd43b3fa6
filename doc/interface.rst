RSU interface
=============

The RSU connects to the chip through a window stream that loads points and pair parameters, a solver stream that carries depth terms and drained blocks, one sample port for each slice toward the pyramid cache, an APB slave for control and status, and scan ports. Everything except the APB slave runs on the core clock ``clk``. The APB slave runs on ``pclk``, which is asynchronous to ``clk``. Every output is driven directly by a register.

The arithmetic behind the results is given in the RSU specification. The input and output delays of the ports are given in the RSU integration notes, section Port budgets.

In this document a cycle is one period of the clock named, and cycle n ends at rising edge n. A beat is transferred on a rising edge of ``clk`` at which valid and ready are both high.

Ports
-----

==================  ===  =====  =====  ======================================================
Port                Dir  Width  Clock  Use
==================  ===  =====  =====  ======================================================
``clk``             in   1             core clock, 909 ps
``rst_n``           in   1      clk    core reset, active low, may be asserted asynchronously
``win_valid``       in   1      clk    window beat valid
``win_ready``       out  1      clk    window beat accepted
``win_data``        in   128    clk    window beat
``win_last``        in   1      clk    last beat of a window packet
``sol_valid``       out  1      clk    solver beat valid
``sol_ready``       in   1      clk    solver beat accepted
``sol_data``        out  256    clk    solver beat
``sol_last``        out  1      clk    last beat of a solver packet
``smpN_req_valid``  out  1      clk    sample request valid, N = 0 to 3, one set for slice N
``smpN_req``        out  32     clk    sample request
``smpN_rsp``        in   144    clk    sample response
``pclk``            in   1             APB clock, 5 ns
``presetn``         in   1      pclk   APB reset, active low, synchronous to ``pclk``
``apb_psel``        in   1      pclk   select
``apb_penable``     in   1      pclk   enable
``apb_pwrite``      in   1      pclk   write
``apb_paddr``       in   12     pclk   byte address
``apb_pwdata``      in   32     pclk   write data
``apb_prdata``      out  32     pclk   read data
``apb_pready``      out  1      pclk   ready
``apb_pslverr``     out  1      pclk   error
``scan_en``         in   1      clk    scan shift enable, low in functional operation
``scan_in``         in   36     both   scan chain inputs, bit 35 on ``pclk``
``scan_out``        out  36     both   scan chain outputs, bit 35 on ``pclk``
==================  ===  =====  =====  ======================================================

Operation
---------

Software loads the window, starts a run, waits for it to end, and then drains the accumulated blocks.

1. After reset, software waits until STATUS shows that the clear pass has ended, and writes HUBER, PRIOR, FLOOR and IMAGE. FLOOR or PRIOR is set to at least 2^-126, so that a point whose H_dd is zero (a textureless patch, or every weight zero) makes no Schur update with an infinite scale. With FLOOR set so, such a point is below the floor unless PRIOR reaches FLOOR, and with PRIOR set so, its scale 1 / PRIOR is finite. With both below 2^-126 such a point's Schur update uses an infinite scale and turns its host's sums to NaN until the next drain.
2. The window source sends pair packets for every (host, target) pair that the points use, point packets, and host clear packets where a host's earlier points are to be dropped. Packets take effect in stream order, and pairs and points can come in any order before the start.
3. Software writes CTRL with start set. The start is taken once the loader is between packets and every record it has taken is written. All four slices then start in the same cycle.
4. During the run each slice processes its valid points in index order and sends one depth packet for every point with at least one used target. The window port takes no new packet.
5. The run has ended when STATUS bits 3:0 and bit 6 all read zero. Further runs can follow, and their sums add to those of the earlier runs.
6. Software writes CTRL with drain set. Every slice sends the drained block of its first host, then that of its second, and zeroes the sums it sends. A drain always yields exactly eight drained block packets.

Window stream
-------------

Handshake
~~~~~~~~~

- Once ``win_valid`` is high, the source holds ``win_valid``, ``win_data`` and ``win_last`` unchanged until the beat is transferred. It may leave idle cycles between beats, inside a packet as well as between packets.
- ``win_ready`` comes from a register and does not depend on ``win_valid`` in the same cycle. The source must not wait for ``win_ready`` before it raises ``win_valid``.
- ``win_ready`` can fall while a beat waits, and can be high while ``win_valid`` is low.

``win_ready`` is low in the cases below and high otherwise. Because it is registered, it falls up to two cycles after a case begins and rises a cycle after the last case ends.

- The core is in reset, or the clear pass that follows the reset has not ended.
- A start or drain is held back and the loader is between packets.
- A run or drain is in progress, or packets of it are still in the spine on their way to the solver port.

The loader takes one beat in every cycle in which ``win_ready`` is high. A start or drain written while the loader is inside a packet waits for the packet's last beat, and ``win_ready`` stays high until that beat is taken. Because ``win_ready`` is registered, up to two beats can be taken after the end of the CTRL write's APB transfer, or after the held packet's last beat where the command waited for it. They stay in the loader's input buffer and are decoded only after the run or drain has ended, so the tables and points never change during a run.

Packets
~~~~~~~

Every packet is a header beat followed by its record beats, and ends with the beat that has ``win_last`` high.

=======  ======================================
Bits     Header field
=======  ======================================
127:124  type: 1 pair, 2 points, 3 host clear
123:121  host slot h, served by slice h/2
120:118  target slot t (pair packets)
117:109  first point index (point packets)
108:99   record count (point packets, 1 to 512)
98:0     zero, ignored
=======  ======================================

========  ======================  =============================================================================================================================================================
Type      Beats after the header  Effect
========  ======================  =============================================================================================================================================================
1 pair    8                       The four entries of pair (h, t), entry e = 0 to 3 at table address 32 x (h mod 2) + 4t + e of slice h/2. Each entry is sent as bits 127:0, then bits 255:128.
2 points  record count            Record k is written at index (first + k) mod 512 of slice h/2, its host bit is replaced by h mod 2, and the entry is marked valid.
3 clear   0                       Every entry of slice h/2 whose host is h is marked invalid. Entries of the slice's other host are kept.
other     any                     Read to its last beat and dropped. ERRORS counts the packet.
========  ======================  =============================================================================================================================================================

A packet whose length does not match its header is taken as it comes.

- A packet that ends early writes the records it carried. A pair entry of which only the low half arrived has its new low half and its old high half.
- Records past the stated count are dropped. The beats of a host clear packet after its header are dropped, and the clear takes effect.
- A point packet with a record count of 0 writes nothing. A count from 513 to 1023 writes every record in order at indices modulo 512, so a later record overwrites an earlier one at the same index.
- The target slot of a point or clear header, and the first index and count of a pair or clear header, are ignored.
- A pair packet whose target slot equals its host slot is written to the table and never read.

Point record
~~~~~~~~~~~~

=======  =========================================================
Bits     Field
=======  =========================================================
127:113  zero, ignored
112      host (replaced by the header's host slot, bit 0)
111:104  target mask, bit t for slot t, the host's own bit ignored
103:92   u, integer pixel column in the host image
91:80    v, integer pixel row in the host image
79:64    inverse depth rho, unsigned Q4.12
63:0     host intensity of pattern pixel k in bits 8k+7:8k
=======  =========================================================

The 512 entries of a slice form one store shared by its two hosts. An entry belongs to the host of the record last written to it.

Pair entry
~~~~~~~~~~

Word n of an entry is bits 32n+31:32n.

=====  ================================================================================
Entry  Words 0 to 7
=====  ================================================================================
0      M00, M01, M10, M11, M20, M21 (signed Q4.28), M02, M12 (signed Q16.16)
1      M22, kx, ky, kz (signed Q16.16), a (signed Q4.28), b (signed Q16.16), zero, zero
2      fx, fy, cx, cy, 1/fx, 1/fy, kx, ky (FP32)
3      kz (FP32), then seven zero words
=====  ================================================================================

The pair table is not cleared by a reset. A run that uses a pair that was never loaded since power-up gives undefined results for the points that use it, but the run completes.

Solver stream
-------------

Handshake
~~~~~~~~~

- Once ``sol_valid`` is high, the unit holds ``sol_valid``, ``sol_data`` and ``sol_last`` unchanged until the beat is transferred.
- ``sol_valid`` can be low between beats of one packet.
- ``sol_ready`` can be low for any number of cycles, and can depend on ``sol_valid``. Nothing is lost while the solver holds it low. The slices stall once their output buffers are full, so a run or drain takes longer.
- ``sol_data`` and ``sol_last`` have no meaning while ``sol_valid`` is low.

Packets
~~~~~~~

Every packet starts with a header beat. Word n of a data beat is bits 32n+31:32n.

=======  =============================================================================
Bits     Header field
=======  =============================================================================
255:252  type: 1 depth terms, 2 drained block
251:249  host slot
248:240  point index (depth packets), zero in drained blocks
239:232  used targets, bit t for slot t (depth packets), zero in drained blocks
231      below floor: no Schur update was made (depth packets), zero in drained blocks
230:0    zero
=======  =============================================================================

A depth packet has 2 + n beats, where n (1 to 7) is the number of used targets.

=========  =======================================================================================================
Data beat  Words
=========  =======================================================================================================
0          word 0 H_dd', word 1 b_d, words 2 to 7 zero
1 to n     H_pd of one used target, in ascending slot order, word p for parameter p (six pose terms, then a and b)
=========  =======================================================================================================

A depth packet with the below-floor bit set has the same beats. A point with no used target sends no packet.

A drained block packet is the header and 207 data beats, 208 beats in all. Word n of data beat k holds sum 8k + n of the host in drain order, so the last beat holds sums 1,648 to 1,651 in words 0 to 3, and zero in words 4 to 7. The drain order is given in the RSU specification, section Accumulator.

Order
~~~~~

Packets never interleave. The packets of one slice leave in the order in which the slice made them. Its depth packets follow the ascending point index of its shared store, whatever the host. Its drained blocks are those of host slot 2i, then 2i+1.

The slices share the port by packet in rotation. The merge serves the waiting slice that comes first after the slice it last served, in the order 0, 1, 2, 3. After a core reset it serves slice 0 first. Once a slice has a packet waiting, at most one packet from each other slice is sent before it. The solver must place every packet by its header, because the order between slices depends on timing.

STATUS shows a slice idle once its last packet beat has left the slice. Up to three solver beats of that slice, two in its merge buffer and one in the port register, can still wait in the spine until ``sol_ready`` lets them go. The solver therefore counts the packets of a drain, and does not rely on STATUS to tell it that the stream has ended.

Sample ports
------------

Slice N uses ``smpN_req_valid``, ``smpN_req`` and ``smpN_rsp``. A request is made in every cycle in which ``smpN_req_valid`` is high. The port has no ready, so the cache must take every request, at most one a cycle on each port.

=====  =================
Bits   Request field
=====  =================
31:27  zero
26:24  target slot
23:12  y, integer row
11:0   x, integer column
=====  =================

The response to a request made in cycle n is sampled by the unit at the end of cycle n+4. It holds the four neighbours q = 0 to 3 at (x, y), (x+1, y), (x, y+1) and (x+1, y+1).

=============  ==============================================
Bits           Response field, neighbour q
=============  ==============================================
36q+11:36q     intensity I, unsigned
36q+23:36q+12  gradient gx, signed, intensity units per pixel
36q+35:36q+24  gradient gy, signed, intensity units per pixel
=============  ==============================================

- ``smpN_rsp`` is read only at the end of a cycle that answers a request. It can hold any value, unknown included, in every other cycle.
- ``smpN_req`` has no meaning while ``smpN_req_valid`` is low.
- Every request has x from 0 to W-2 and y from 0 to H-2, with W and H from IMAGE as held for the run, so the four neighbours lie inside the image. The target slot is never the host slot of the point.
- A request can belong to a target that is rejected later for that point. Its response is discarded.
- Requests are made only during a run.

APB
---

The slave is APB3 without ``pprot`` and ``pstrb``. Every access crosses into the ``clk`` domain and back, so every access has wait states, including those to ID and to unlisted addresses.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - ``pclk`` cycle
     - Master
     - Slave
   * - 1
     - setup phase, ``apb_psel`` high, address, direction and write data valid
     - ``apb_pready`` low
   * - 2 to 5
     - access phase, ``apb_penable`` high, the same address and data
     - ``apb_pready`` low
   * - 6
     - access phase
     - ``apb_pready`` high, ``apb_prdata`` and ``apb_pslverr`` valid

The transfer ends at the rising edge of ``pclk`` that ends cycle 6, and ``apb_pready`` is high for that one cycle. A following access can begin its setup phase in the next cycle and takes the same six cycles. These counts hold while ``clk`` runs at its functional period. With a slower ``clk`` the access has more wait states, and while ``clk`` is stopped it never completes. ``apb_pslverr`` is low outside the cycle with ``apb_pready`` high, and ``apb_prdata`` has no meaning outside it.

``apb_paddr`` is a byte address and all 12 bits are decoded. The registers are 32-bit words at the offsets below, and any other address, an unaligned one included, is unlisted.

Registers
~~~~~~~~~

The registers are in the ``clk`` domain and are reset by ``rst_n``.

======  ========  ===  ==========  ===============================================================================================
Offset  Name      Acc  Reset       Fields
======  ========  ===  ==========  ===============================================================================================
0x000   ID        RO   0x52535501  constant
0x004   CTRL      WO   reads 0     bit 0 start, bit 1 drain
0x008   STATUS    RO   0x0000001F  bits 3:0 slice busy, bit 4 clear pass, bit 5 loader in a packet, bit 6 start or drain held back
0x00C   HUBER     RW   0x00000000  bits 15:0 Huber threshold h, unsigned Q12.4 intensity units
0x010   PRIOR     RW   0x00000000  FP32 prior added to every H_dd
0x014   FLOOR     RW   0x00000000  FP32 floor of H_dd'
0x018   IMAGE     RW   0x01E00280  bits 11:0 width W, bits 27:16 height H, in pixels
0x01C   SKIPPED   RO   0x00000000  bits 15:0 points with no used target
0x020   FLAGGED   RO   0x00000000  bits 15:0 points below floor
0x024   REJECTED  RO   0x00000000  bits 15:0 rejected (point, target) pairs
0x028   ERRORS    RO   0x00000000  bits 15:0 window packets of unknown type
0x02C   CONFIG    RO   0x00000031  bits 2:0 LANES, bits 6:4 slices - 1 (3)
======  ========  ===  ==========  ===============================================================================================

STATUS reads 0x0000001F during the clear pass after a core reset, since every slice is busy with it, and 0x00000000 once the pass has ended. CONFIG reads 0x00000031 with the design's one lane a slice. Bits that the table does not name read zero, and writes to them are ignored. The four counters saturate at 0xFFFF, are cleared only by a core reset, and are not cleared by a read.

Commands
~~~~~~~~

A write to CTRL is taken as a command when no slice is busy, the clear pass has ended, and no earlier command is held back or starting. Otherwise it is ignored and completes without error. With both bits set the write is a start and the drain is ignored. With neither bit set it has no effect.

A command that is taken is held back, with STATUS bit 6 set, until the loader is between packets and every record it has taken is written. It then reaches all four slices in the same cycle. Bit 6 stays set until the slices' busy bits have risen, so STATUS never reads idle between a command being taken and the end of its run or drain.

A run uses the values that HUBER, PRIOR, FLOOR and IMAGE held when its start was taken. A write to one of them during a run, or while a start is held back, completes without error and reads back at once, and the slices see the new value from the next run.

Errors
~~~~~~

``apb_pslverr`` is high, and the access has no effect, in these cases:

- an unlisted address
- a write to ID, STATUS, SKIPPED, FLAGGED, REJECTED, ERRORS or CONFIG
- any access that reaches the register file while the core is in reset

A read of CTRL returns zero without error, and so does a CTRL write that is ignored. ``apb_prdata`` has no meaning when ``apb_pslverr`` is high.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` can fall at any time, and its release is synchronized inside the unit. It must stay low for at least eight ``clk`` cycles, with ``clk`` running, since every flip-flop resets synchronously. A shorter pulse is not defined.

Let edge R be the rising edge of ``clk`` at which the first synchronizer stage captures ``rst_n`` low, and edge H the one at which it captures ``rst_n`` high again. Each is the first edge after the change, or the next one when the change falls close to an edge. The core's registers take their reset values at edges R+5 to H+4, and leave reset at edge H+5. The ports behave normally up to edge R+5, and a beat transferred in those cycles is lost with the rest of the core's state.

A core reset alone does the following:

- The loader, merge, sample relays, slices, point valid bits, configuration registers and counters are reset. A run or drain in progress is abandoned, and any window or solver packet in progress is cut off.
- Responses in flight on the sample ports are dropped.
- The point store, the pair table and the accumulators keep what the memories hold. The accumulators are then zeroed by a clear pass of 256 cycles, during which STATUS bit 4 is set and no command is taken. The clear pass ends, and ``win_ready`` rises, at most 280 cycles after edge H.
- The APB slave keeps running, and so does the ``clk`` half of its handshake.

The window source and the solver are in the core clock domain and are reset with the unit by ``rst_n``, so both streams restart at a packet boundary.

APB reset
~~~~~~~~~

``presetn`` is synchronous to ``pclk`` and must be low for at least one ``pclk`` cycle. It resets the ``pclk`` side of the slave directly, and the ``clk`` half of the handshake through a two-stage synchronizer.

An APB reset alone does not touch the core. Runs, drains, streams and all registers go on as before. A request that the ``clk`` half had already seen when ``presetn`` fell is carried out exactly once with its own address and data, and its result is not returned to the bus. No other request takes effect. An access whose setup phase begins in the first ``pclk`` cycle after ``presetn`` is sampled high is served normally.

Ports during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The APB slave's ``clk`` half is not reset by ``rst_n``, so an access during a core reset completes, but with an error and no effect.

==================  ===========================================  ==================================
Port                During and after a core reset                During an APB reset
==================  ===========================================  ==================================
``win_ready``       low, until the clear pass has ended          unaffected
``sol_valid``       low, until a run sends a packet              unaffected
``smpN_req_valid``  low, until a run makes a request             unaffected
``smpN_rsp``        ignored                                      unaffected
``apb_pready``      accesses complete as described below         low, no access is taken
``apb_pslverr``     high for accesses that meet the reset        low
``apb_prdata``      no meaning for accesses that meet the reset  low
``scan_out``        no meaning in functional operation           no meaning in functional operation
==================  ===========================================  ==================================

An APB access meets a core reset as follows. An access whose setup phase begins while ``rst_n`` is low, with ``rst_n`` still low at the end of the access's third ``pclk`` cycle, completes with ``apb_pslverr`` high and no effect. An access whose setup phase begins after ``rst_n`` has risen is served normally, though a CTRL write is then ignored until the clear pass has ended. Any other access that overlaps an edge of ``rst_n`` either completes normally or with ``apb_pslverr`` high and no effect, never with a partial effect. A register that such an access wrote before the reset took hold is reset with the others.

At power-up both resets must be applied, in either order, before the unit is used. The unit's state is unknown until then.

Scan
----

==========  ===============  ========
Bits        Chains           Clock
==========  ===============  ========
8i+7 to 8i  slice i, 0 to 3  ``clk``
32 to 34    spine            ``clk``
35          spine            ``pclk``
==========  ===============  ========

In functional operation ``scan_en`` must be low, and ``scan_out`` has no meaning. In shift mode ``scan_en`` is high and both clocks run at 10 ns. Capture cycles have ``scan_en`` low and behave as functional cycles. The resets need not be held during shift, because every reset is synchronous and acts through the data input that ``scan_en`` bypasses. The memories are not in the chains, and their contents are undefined after a scan test, so both resets must be applied before functional use. The chain lengths are given in the RSU integration notes, section Scan.

Conflicting requests
--------------------

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two point records to one index of a slice, in one packet or in two
     - The record later in the stream is kept, and the entry belongs to its host.
   * - Two pair packets to one (host, target) pair
     - The later packet's entries are kept.
   * - A host clear after points of that host in one load
     - The points sent before the clear are invalid.
   * - A host clear before points of that host in one load
     - The points sent after the clear are valid.
   * - Start and drain in one CTRL write
     - The start is taken and the drain is ignored.
   * - A start or drain while a slice is busy, while an earlier command is held back, or during the clear pass
     - Ignored, without error.
   * - A start while the loader is inside a packet
     - Held back until the packet's last beat is taken and its records are written.
   * - An APB write to HUBER, PRIOR, FLOOR or IMAGE during a run
     - Completes and reads back at once. The slices see it from the next run.
   * - Updates of one accumulator word by several targets of one point, and by successive points
     - Order free. Each drained sum lies within the tolerance of the RSU specification, section Accuracy.
   * - Two runs without a drain between them
     - The second run's terms add to the first's sums.
   * - Packets of several slices at the solver port
     - Rotation by packet, never interleaved. The order within a slice is kept, and the order between slices is free.
   * - Window load and solver drain at once
     - Cannot occur. A drain waits until the loader is between packets, and ``win_ready`` stays low until the drain ends. During a run the depth packets leave while the window port waits.
   * - A counter read while an event is counted
     - Order free. The read returns the value before or after the event.
   * - APB access during a core reset
     - Completes with ``apb_pslverr`` high and no effect, as described under Resets.
   * - APB access during an APB reset
     - Not taken. ``apb_pready`` stays low.
   * - A core reset during a run, a drain or a window packet
     - Abandoned. After the reset every point is invalid and the accumulators are zero. Pair entries written before the reset are kept.
   * - A sample response arriving during a core reset
     - Dropped.
