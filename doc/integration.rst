RSU integration notes
=====================

The RSU is placed in the chip as one hard macro, ``rsu``, 376.704 um wide and 376.380 um tall. Inside it, four instances of the hardened slice ``rsu_slice`` sit around the spine, and one slice database serves all four. The unit routes signals up to M7 and carries its power mesh on M8 and M9, so the chip routes no signal over it and connects to its pins from outside the outline. Its ports, registers and reset behaviour are specified in the RSU interface. Its floorplan, power grid and clock tree are described in the RSU floorplan and clocking.

The outline above is that of the first floorplan run and will change once the complete slice is placed, as the RSU floorplan and clocking explains in its section Status of the figures. The chip floorplan must not be built on it yet.

Hand-off views
--------------

Every view is written under ``build/flow/rsu/`` by make. The top-level flow currently runs to placement (``make place-top``), so most views are not built yet.

================  =======================================================================  ====================================================
View              Contents                                                                 State
================  =======================================================================  ====================================================
GDS               the routed unit, with the slice layout merged in                         not built, no make target yet
LEF abstract      outline, signal pins, supply pins on the M9 mesh, obstructions M1 to M9  not built, no make target yet
Liberty, slow     SS, 0.63 V, 100 C, functional mode                                       not built, no make target yet
Liberty, fast     FF, functional mode                                                      not built, no make target yet
netlist           the unit with the slices as instances of ``rsu_slice``                   synthesized only (``make synth-top``, ``1_synth.v``)
SPEF              parasitics of the top and of the slice                                   not built, no level is routed
SDC               ``constraints/rsu.sdc``, mode chosen by ``SDC_MODE`` (func or shift)     in the repository
pin map, budgets  the tables below                                                         this document
================  =======================================================================  ====================================================

The SDC sets the port delays through the ``at_mean_arrival`` procedure, which it sources from the sign-off installation and which the chip team does not have. The copy handed over must have those delays written out as numbers.

Outline and pin map
-------------------

The origin is the lower-left corner of the unit in R0. The positions are the centres of the pins along their edge, from the first floorplan run. Buses run in bit order from bit 0, in the direction given.

=====  =================================================================================  ====================  ======  =========
Edge   Ports                                                                              From, to (um)         Layers  Bit 0 at
=====  =================================================================================  ====================  ======  =========
south  ``smp0_req_valid``, ``smp0_req``, ``smp0_rsp``                                     x 165.708 to 177.468  M5, M7  west end
south  ``smp1_req_valid``, ``smp1_req``, ``smp1_rsp``                                     x 177.552 to 189.328  M5, M7  west end
south  ``smp2_req_valid``, ``smp2_req``, ``smp2_rsp``                                     x 189.372 to 201.420  M5, M7  west end
south  ``smp3_req_valid``, ``smp3_req``, ``smp3_rsp``                                     x 201.488 to 213.324  M5, M7  west end
north  ``scan_in``                                                                        x 177.036 to 179.408  M5, M7  east end
north  ``scan_en``                                                                        x 179.536             M5, M7
north  ``win_data``, ``win_last``, ``win_valid``, ``win_ready``                           x 179.664 to 188.240  M5, M7  east end
north  ``rst_n``                                                                          x 188.268             M5
north  ``clk``                                                                            x 188.368             M7
north  ``sol_ready``, ``sol_valid``, ``sol_last``, ``sol_data``                           x 188.412 to 205.692  M5, M7  west end
north  ``scan_out``                                                                       x 205.776 to 208.236  M5, M7  west end
west   ``pclk``, ``presetn``, APB control, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``  y 185.484 to 191.244  M4, M6  south end
east   none
=====  =================================================================================  ====================  ======  =========

Within each sample set the order from west to east is ``smpN_req_valid``, ``smpN_req`` and ``smpN_rsp``. The sets are in slice order, so ``smp1`` (the north-west slice) is second from the west. On the north edge the window group runs west from the clock in the order ``rst_n``, ``win_ready``, ``win_valid``, ``win_last``, ``win_data``, ``scan_en``, ``scan_in``, and the solver group runs east in the order ``sol_ready``, ``sol_valid``, ``sol_last``, ``sol_data``, ``scan_out``. On the west edge the order from south to north is ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``.

Supply
------

The unit has one supply pair, ``VDD`` and ``VSS``. The chip connects to the unit's M9 mesh, whose stripes run over the full height. They are 1.6 um wide and 21.6 um apart for each net.

===  =========================  =====
Net  M9 stripe centres, x (um)  Count
===  =========================  =====
VSS  5.4 + 21.6k, k = 0 to 17   18
VDD  16.2 + 21.6k, k = 0 to 16  17
===  =========================  =====

The unit's static IR-drop analysis takes its supply at these stripes, and the unit's share of the drop counts from there down. The chip's own drop above the stripes is outside that share. The M8 mesh below has the same pitch, with VSS at y = 5.4 um and VDD at y = 16.2 um.

The supply pins of the abstract are to be the M9 stripes. The first floorplan run still marks only short shapes at the die edge, on M8 and lower layers, as the supply pins.

Clock
-----

``clk`` enters at the north edge on M7, at the centre of the spine. Its insertion delay is measured flat from that pin to every flip-flop and macro of the unit. The chip balances the unit against the pyramid cache and the solver, so it needs the measured insertion at both corners.

=================================================  ==============================  ================
Figure                                             Target                          Measured
=================================================  ==============================  ================
insertion, slow corner, every flip-flop and macro  at most 650 ps, 540 ps planned  not yet measured
skew, slow corner                                  at most 120 ps, 80 ps target    not yet measured
mean insertion to the registers, slow corner       about 540 ps                    not yet measured
insertion, fast corner                                                             not yet measured
=================================================  ==============================  ================

``pclk`` enters on the west edge and has a small tree of its own. It has no insertion target. The unit treats ``clk`` and ``pclk`` as asynchronous.

Port budgets
------------

The budgets count from the mean clock arrival at the unit's registers. The chip must clock its own registers at the unit's ports to that arrival, so that the budgets hold once the unit is placed. Every input is driven by a BUFx4 in the constraints, clocks included, and every output is loaded with 5 fF. Clock uncertainty is 30 ps for setup and 8 ps for hold, with a 5% derate either way.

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

The first number of each range is the minimum delay and the second the maximum. For an input, the chip may take up to the maximum of the 909 ps period from the mean clock arrival, and its data must not change before the minimum. For an output, the unit delivers its data with the maximum left for the chip's wire and setup.

The budgets are those of the functional mode. In shift mode both clocks run at 10 ns with the same port delays. The sample ports need a response exactly four cycles after each request at the unit's pins (RSU interface, section Sample ports), and the budgets above cover only the unit's share of each of those cycles.

Resets
------

The chip must keep these rules. The behaviour behind them is given in the RSU interface, section Resets.

- ``rst_n`` may be asserted asynchronously. Its release is synchronized inside the unit, so the chip needs no synchronizer of its own. ``rst_n`` must stay low for at least eight ``clk`` cycles with ``clk`` running.
- ``presetn`` must be synchronous to ``pclk``, as the APB protocol requires, and is timed with the APB inputs.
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

Every chain runs from a ``scan_in`` bit to the ``scan_out`` bit of the same number. The lengths come from the first placements, of the complete slice and of the top, and will change with the netlists.

==========  ===============  =====  ==================
Bits        Chains           Clock  Flip-flops a chain
==========  ===============  =====  ==================
8i to 8i+7  slice i, 0 to 3  clk    3,090 to 3,091
32 to 34    spine            clk    1,910 to 1,911
35          spine            pclk   82
==========  ===============  =====  ==================

The longest chain sets the shift time, 3,091 cycles or 30.9 us for each load at 10 ns. Both clocks must be pulsed while the chains shift, because bit 35 shifts on ``pclk``. The clock gates of the unit are opened by ``scan_en`` during shift. In functional operation ``scan_en`` must be held low and every ``scan_in`` bit driven to a fixed level, since the chain inputs are timed in every mode.
