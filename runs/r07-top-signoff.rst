First whole sign-off of the top, and the 18 um spine
====================================================

The sign-off command ran whole on the top for the first time, on the layouts of commit 24ce8b6 (``signoff run signoff/rsu.toml -j 8 --record``, 32 minutes). Of its checks 24 passed, among them bench, equiv, rtl, slack (+34.7 ps setup, +8.0 ps hold), clocks, routing, lvs, drc and mutants. Five failed:

::

    FAIL  crossings    unlisted/func: 1950 crossings with no [[crossing]] entry
    FAIL  electrical   slew/func/SS: 4 pins over; worst _22781_/B 0.6337 ns (at most 0.32)
                       port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[14], scan_in[22], win_valid
    FAIL  gatesim      fails from seed1, seed2, seed3, ones: rsu_fe_sample.sv:219: Assertion failed in
                       rsu_tb.dut.u_u_slice0.u_sample: sample tracking overrun
    FAIL  ir           drop/VDD: 3.2474 % (at most 2), 22.7 mV at clkbuf_leaf_74_clock_south_2_out (203.31, 5.67)
    FAIL  levels       rsu_slice: no run of its own has judged this GDS

Crossings
---------

The top's configuration had no crossing entries. It now lists the four-phase APB handshake (request and acknowledge, each through a two-stage synchronizer), the request and response words that the handshake holds stable, ``rst_n`` and ``presetn`` as resets into their synchronizers, and the scan inputs, which are static in functional mode. A run of the check alone then passed 8 of 8 items.

Slew and port buffers
---------------------

The top had never buffered its ports, and timing repair had put buffers on all but three. The top now buffers every data port before its timing-driven placement, and setup repair keeps those buffers. The slew misses lay on spine nets in the north half of the spine, which detailed routing had taken about 360 um round for 54 um of distance:

::

    net3619   rebuffer3619/Y (217.5, 330.2) to _22781_/B (217.5, 276.2)   364.4 um of wire, 54.2 fF
    net1628   rebuffer1628/Y (229.1, 289.2) to load_slew9584/A (227.3, 343.7)   352.8 um of wire, 53.0 fF

Both wires ran from the north band (y = 384 um) to the channel (y = 200 um). The one overflowing gcell edge of the global route, at a slice edge at the same height, was a sign of the same shortage: the vertical tracks of the spine's north half, where the 416 load and output signals of the south slices meet the spine's own wiring, were full. A repair stage on the routed database (``5_2_eco``) mends such nets on their extracted wires, and in a trial build it buffered 14 nets and cleared every slew miss. The cause went with a wider spine: at 18 um in place of 15 um the global route had no overflow, detailed routing no detour that broke a limit, and the repair stage found nothing to mend.

==============================  ===============  ===============  ===============  ===============
Figure                          24ce8b6, 15 um   trial, 15 um,    trial, 18 um,    9403906, 18 um,
                                                 repair stage     repair stage     M9 supply pins
==============================  ===============  ===============  ===============  ===============
unit width                      444.960 um       444.960 um       447.984 um       447.984 um
overflowing gcell edges         1                1                0                0
slew misses before repair       4                3                0                0
slew misses after routing       4                0                0                0
top setup, flow, SS             +54.2 ps         +41.0 ps         +81.8 ps         +87.1 ps
top hold, flow, FF              +7.9 ps          +9.8 ps          +7.3 ps          +5.0 ps
==============================  ===============  ===============  ===============  ===============

The trial builds ran from copies of the sources in build folders of their own. Both levels of commit 9403906 were then built in the project's build folder at THREADS=6, where the slice came out identical to that of 24ce8b6.

Gate-level simulation
---------------------

The check simulates the top's netlist with the slices as RTL, from random and all-ones power-up states. Every run stopped at the first clock edges on an assertion of the slice, which was judged before the first reset had reached the slice's registers. The modules with assertions now hold them off until they have seen their reset, in code that synthesis does not read (commit e669009), and the slice's netlist and layout came out unchanged.

IR drop
-------

The grid generator had made pins of the M8 stripe ends at the die's east and west edges, and the analysis fed the unit there. The supply pins are now the M9 stripes, as the integration notes describe the unit's feed. The same run also showed that the slices' power was missing, because the slice had no whole run of its own on this machine. With 104.884 mW a slice and the M9 pins, a run of the check alone read:

::

    FAIL  ir           drop/VDD: 4.3481 % (at most 2), 30.4 mV at u_slice3 (257.014, 105.965)
                       drop/VSS: 4.0793 % (at most 2), 28.6 mV at u_slice3 (258.191, 104.404)

The worst node is the slice's own supply terminal. The analysis takes each slice's whole current at that one node, and the wire currents show it converging on a single M7 strap column over each slice, about 100 mA down one strap. A slice draws its current through the 306 to 340 via arrays that join the top's M7 straps to its M6 supply pins. The project's own check (``make ir-top``) spreads each slice's power evenly over those via arrays and keeps the spine's cell powers of the sign-off run. It read 1.997% on VDD and 1.138% on VSS, worst at the sample relays of slice 0 in the south band. Those rows lie under the 10 um lane that the grid keeps free of M7 straps for the north slices' sample buses, so they are fed sideways on M5 and M6 from straps outside the lane. An extra M8 stripe of VDD along the south band alone gained only 0.03 points, because the lane had no strap to take it down. The sign-off command's own figure stays open in signoff/pending as a fault of the command.

Second whole runs
-----------------

The slice's whole run at commit fabe353 (``-j 8``, 29 minutes) gave SIGNOFF PASS with 27 checks, among them setup +45.8 ps, hold +6.8 ps, 104.88 mW, 0.544% of IR drop, DRC, LVS, 99.36% of lines and 98.40% of branches covered, and 28 of 30 mutants caught. The top's whole run at commit c8ef89c (``-j 8``, 35 minutes) passed 28 checks and failed only ``ir``. Excerpts of both outputs are in runs/excerpts/ (rsu_slice-signoff.txt and rsu-signoff-c8ef89c.txt).

::

    PASS  crossings    8 of 8 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  levels       1 of 1 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.348 % (at most 2), 30.4 mV at u_slice3 (257.014, 105.965)
    SIGNOFF FAIL rsu (not signed off): 28 passed; failed: ir

The top's power is 436.21 mW, of which 419.53 mW is the four slices' own, so the analysis loads the mesh with every slice. The two IR items are listed in signoff/pending as a fault of the command.

======================================  ==================  ==================
Figure                                  24ce8b6             c8ef89c
======================================  ==================  ==================
top sign-off checks passed              24                  28
top setup, sign-off                     +34.7 ps            +86.0 ps
top hold, sign-off                      +8.0 ps             +5.1 ps
top IR drop, sign-off (VDD)             3.25%, edge-fed,    4.35%, slices on
                                        no slice power      one node each
top IR drop, own check (VDD, VSS)       not run             1.997%, 1.138%
flat setup, func, SS                    +35.7 ps            +35.7 ps
flat hold, func, FF                     +7.3 ps             +5.0 ps
worst slice budget margin, flat         +23.3 ps            +8.5 ps
clock insertion, flat, SS and FF        387.8, 256.6 ps     365.4, 244.3 ps
clock skew, flat, SS and FF             39.2, 26.5 ps       39.0, 30.2 ps
======================================  ==================  ==================

The worst slice budget margin is again at ``u_slice2/ev_flag``, which now reaches its spine register through a repair buffer. It passes with less margin than before, and the path was not analysed further.

The scan shift simulation passed through all 8 slice chains and all 36 top chains, the four-state simulation passed 15 of 15 checks, and the floorplan checks passed at both levels, with the spine utilization open and an SLVT share of 5.1% in the placed slice.

Supply of the south band
------------------------

A margin of 0.003 points was too thin to hand over. The lanes need no M7 strap gap in the south band, where the buses turn to their pins, so the lanes now stop at the band's top edge, and one more M8 stripe of the missing net runs along each band (VDD at y = 2.0 um in the south band, VSS at y = 390.04 um in the north band). The pins did not move, and the flow stayed free of overflow, router markers and electrical violations. The top's whole run was then made a third time, at commit 7b52e60.

======================================  ==================  ==================
Figure                                  c8ef89c             7b52e60
======================================  ==================  ==================
top IR drop, own check (VDD, VSS)       1.997%, 1.138%      1.904%, 1.126%
worst node, own check (VDD)             clock buffer at     clock buffer at
                                        (208.9, 6.8)        (204.7, 1.4)
top setup, flow, SS                     +87.1 ps            +50.4 ps
top hold, flow, FF                      +5.0 ps             +7.5 ps
top setup, sign-off                     +86.0 ps            +44.3 ps
top hold, sign-off                      +5.1 ps             +7.3 ps
flat setup, func, SS                    +35.7 ps            +31.4 ps
flat hold, func, FF                     +5.0 ps             +7.3 ps
worst slice budget margin, flat         +8.5 ps             +8.3 ps
clock insertion, flat, SS and FF        365.4, 244.3 ps     366.1, 244.9 ps
clock skew, flat, SS and FF             39.0, 30.2 ps       36.0, 29.0 ps
spine strip utilization, placed         31.8%               31.7%
======================================  ==================  ==================

The flat setup path that now limits is from the input port ``sol_ready`` to the merge's ``sol_data`` registers, and the worst budget margin moved to ``u_slice1/ev_flag``. The third whole run of the top (``-j 8``, 37 minutes) passed 28 checks with ``ir`` open as listed, so its verdict was SIGNOFF OPEN. The same seven mutants survived (26 of 30 caught, 17 of 20 in control logic), and the power was 435.96 mW.

Sizes
-----

=======  ============================  ==========  ================  ==============  ===========================================
Level    Die and core (um)             Area (um2)  Cells, synthesis  Cells, routed   Utilization
=======  ============================  ==========  ================  ==============  ===========================================
slice    212.976 x 183.870             39,160      98,720            109,665         62% start, 67.9% placed, 68.8% routed
top      447.984 x 392.040 (1.143)     175,628     15,239 (spine)    25,312 (spine)  spine strip 31.7% placed, top-level rows
                                                                                     21.7%, 91.5% with the slices
=======  ============================  ==========  ================  ==============  ===========================================

The placed figures come from the floorplan checks, the routed ones from the sign-off runs' placement figures (fabe353 for the slice, 7b52e60 for the top).

Not run on these layouts: a chip-level use of the hand-off views.
