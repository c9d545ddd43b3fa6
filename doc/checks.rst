RSU project checks
==================

Three checks of the project's own stand beside the sign-off command. The equivalence check proves the last layout netlist of each level equal to the RTL. The scan shift simulation passes a pattern through every scan chain of each level. The four-state reset simulation starts the RTL top from an unknown state and looks for unknown outputs once the resets have acted. Each is a make target, and each fails the target on any result other than a pass, including a check that can't run.

=======================  =========================================  ==============================
Target                   Checks                                     Results
=======================  =========================================  ==============================
``make equiv-slice``     slice netlist against the slice RTL        ``build/checks/equiv/rsu_slice``
``make equiv-top``       top netlist against the top RTL            ``build/checks/equiv/rsu``
``make ci-equiv``        both of the above, after the CI flow       as above
``make scan-sim-slice``  the eight chains of the slice              ``build/checks/scan/rsu_slice``
``make scan-sim-top``    the 36 chains at the top                   ``build/checks/scan/rsu``
``make scan-sim``        both levels                                as above
``make xprop-sim``       unknown outputs of the RTL after reset     ``build/checks/xprop``
=======================  =========================================  ==============================

Every target uses ``THREADS`` threads (4 by default).

Layout netlist
--------------

The equivalence and scan checks read the netlist of the furthest layout stage of their level, taken in the order ``final``, ``5_route``, ``4_cts``, ``3_place``, so a netlist always has its chains stitched. A later database that is older than the one before it is left from an earlier run, and is passed over with a note. The stage that was used is printed. The netlist is written from the database without fill, tap and decap cells.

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

The chains are found by tracing the netlist from each ``scan_in`` bit. A chain passes from a scan flip-flop's output to the scan input of the next, through buffers, inverters and assignments, and ends at the ``scan_out`` bit of the same index. At the top a chain that enters a slice continues at the slice's ``scan_out`` pin of the same index, with the length and polarity found in the slice's own netlist. Tracing fails when a chain ends anywhere else, fans out to two scan inputs, reaches a flip-flop twice, runs on more than one clock or on an inverted clock, or when a scan flip-flop is left in no chain. The slice must have 8 chains and the top 36.

The testbench holds the netlist in shift mode (``scan_en`` high) with every other input low, and runs each clock at 10 ns, the clocks a quarter period apart. A random pattern is fed into each chain on the falling edge of its own clock. Every bit must come out at the chain's ``scan_out`` exactly as many edges later as the chain has flip-flops, for 256 bits. The kit's scan flip-flops have only an inverted output, so a chain of odd length returns the complement of its input, and the polarity found by tracing is applied. The netlist runs from an unknown state with the kit's cell models, without timing, and with the project's SRAM models.

At the top the slices are stand-ins. Each passes every chain through a shift register of the length that the slice's own chain has, so the top run checks the top's wiring of the slice chains, and the slice run checks the slices.

The check does not cover capture cycles, shift timing or the drive of the ``scan_en`` tree. ``SCAN_STAGE`` picks a stage, and ``SCAN_NETLIST_SLICE`` and ``SCAN_NETLIST_TOP`` give a netlist directly.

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
