Spare cells in the base layers
==============================

Release 1.1 had no spare cell, so any change of function after release would have needed new base layers in all four slices and the spine. Both levels now place spare-cell islands in a stage of their own (``3_1_spares``), after global placement and the scan stitching and before the tree stage. Each island holds 18 LVT cells: two scan flip-flops (SDFHx1, the flow's scan twin), one clock gate (ICGx1), two NAND2, two NOR2, two inverters, a buffer, two hold buffers (HB1xp67), AOI22, OAI22, AO22 and XOR2, and one tie-low and one tie-high cell. The kit has no MUX2, so a multiplexer is an AO22 and an inverter. Every master is looked up before any cell is made. Inputs go to the island's tie-low net and outputs stay open. Logic cells and the tie net are dont_touch, flip-flops are not (the tree builder stops on a dont_touch flip-flop), and every spare is fixed once legal.

Places
------

The first version put one island at the free point nearest the centre of every 30 x 30 um tile of the slice's core that is at least a quarter free of macros and their halos (36 islands), and at the top 13 along the spine strip, every 30 um of height, and three in each port band at the middle of each third of the band's registers by x. The spare report (``make spare-report-slice``, ``make spare-report-top``) then found the farthest slice register 37.27 um from an island, beside the point memories, whose column leaves no tile a quarter free, and the farthest top register 180.9 um away, in the APB logic of the west channel, which no island served. Islands are now added at the register farthest from every island until each register lies within 25 um. A first run of that rule measured distance along x and y, which tiles of 30 um cannot meet, and it placed 71 islands in the slice, so it was stopped before routing. Measured as straight lines it adds five islands along the point memories' east edge in the slice and three in the channels at the top.

==========================  =====================  =====================
Spares                      Slice                  Top
==========================  =====================  =====================
islands                     41 (36 tiles, 5 more)  22 (13 spine, 6 bands,
                                                   3 more)
cells                       738                    396
area                        94.45 um2              50.68 um2
leakage at TT, SS           0.89 uW, 8.60 uW       0.48 uW, 4.61 uW
farthest register           24.78 um (island s43)  17.51 um (island a1)
==========================  =====================  =====================

Leakage is the state-averaged figure of the kit's Liberty, so the tied-low cells leak somewhat less. The report fails on an island taken out of the DEF (``FAIL island s14 is not in the DEF``) and on an island report that names one island less.

Own checks
----------

The threshold-voltage stage skips spares by name and sets their clock pins aside. The tree stage of the top hands over only gate outputs with loads. The floorplan check and the scan tracer set aside spare flip-flops outside every chain and require exactly two a island (slice 82 of 20,763 scan flops set aside, top 44 of 5,861). Spares never reach the flow gate's unconstrained endpoints or flat timing, whose endpoints they would be only through their constant inputs, and the chip context reads only the unit's views. ``make test-spare-faults`` shows that the set-aside keeps real registers judged:

========================================  ===================================================
Planted in a copy of the slice's layout   Check and failing line
========================================  ===================================================
a register's clock pin on a tie net       scan tracer: chain 3 on two clocks, one of them none
                                          threshold-voltage count: 1 (0 on the clean layout)
                                          flow gate: 4 unconstrained endpoints
                                          flat timing: 12 unconstrained endpoints (4 slices)
a register tied like a spare, out of      floorplan: every scan flop in a chain, 20,680 of
its chain, under its own name             20,763 with 82 spares set aside
                                          scan tracer: 1 scan flop in no chain
========================================  ===================================================

Layout
------

Both levels were rebuilt from floorplan with the spares in place (commit 85a9748 for the top's last change).

==========================  ===============  ===============  ===============  ===============
Stage (setup / hold, ps)    Slice 1.1        Slice 1.2 base   Top 1.1          Top 1.2 base
==========================  ===============  ===============  ===============  ===============
after the tree              +26.3 / +6.6     +23.1 / +6.3     +31.9 / -36.2    +17.1 / -33.5
detailed route              +32.3 / +5.6     +24.0 / +4.2     +62.5 / +0.4     +61.5 / -1.0
routed repair (top)                                           not read         +61.4 / +3.3
threshold-voltage recovery  +20.0 / +5.6     +20.1 / +5.2     +32.2 / +10.0    +46.5 / +3.3
router markers, overflow    0, 0             0, 0             0, 0             0, 0
SLVT share                  3.6%             3.5%             2.3%             2.6%
==========================  ===============  ===============  ===============  ===============

The 1.1 figures are the stage reports of its release build (commit 95d5000), and the 1.2 ones those of this work's build. The top's hold after the tree is negative in both, before its routed repair.

At first the top went through the threshold-voltage stage with the common floor of 20 ps and ended at +24.7 ps. Flat timing then failed setup at SS by 10.4 ps on the spine's ``sol_data`` outputs: the register of ``sol_data[239]`` sits 100 um from its pin and its clock arrives at 440.5 ps, while flat timing takes the port budget from the mean arrival of all 88,503 registers (375.4 ps), the slices' included, and the top's own timing from the spine's (397.9 ps). The spine's tree came out later and wider than in 1.1 (mean 397.9 against 384.5 ps, skew 44.3 against 25.6 ps), the islands taking room beside the spine's trunk. The top now keeps 45 ps through the stage, and flat timing passes all 116 items:

==================================  ===================  ===================
Flat timing                         1.1 (95d5000)        1.2 base (85a9748)
==================================  ===================  ===================
setup, hold at SS (func)            +17.0, +18.3 ps      +5.8, +16.9 ps
hold at FF (func)                   +5.6 ps              +3.3 ps
shift setup, hold                   +6,759.5, +5.6 ps    +6,801.3, +3.3 ps
insertion, skew at SS               398.3, 58.7 ps       416.9, 73.4 ps
insertion, skew at FF               266.7, 39.7 ps       280.2, 54.5 ps
least budget margin, max and min    +89.6, +31.2 ps      +40.5, +21.3 ps    
==================================  ===================  ===================

The slice's whole sign-off on its base layout ended SIGNOFF PASS with 28 checks (setup +22.9 ps, hold +6.0 ps, 43.23 mW, IR drop 0.50%, mutants 27 of 30 and 19 of 20, coverage 99.40% and 98.25%). Excerpts are in runs/excerpts.

Register data of the operand file
---------------------------------

Release 1.1 inferred from its breakdown that the operand file's register data power (0.01 mW in 1.0, 0.97 mW in 1.1) came from data pins that follow the write-back data while their gates are closed. ``scripts/trace_register_data.py`` splits it on the workload activity of the base's slice sign-off run, by whether each register's output toggles:

::

    register data of u_backend.u_file.: 0.965 mW
      registers whose output toggles: 4210, 0.664 mW
      registers that hold: 2030, 0.301 mW, 1720 of them with toggling data pins
      data pin toggles at holding registers: median 4.17e+08/s, most 4.22e+08/s
        0.2961 mW at holding registers of u_backend.u_file.g_slot[*].g_word[*].g_target[*].coupling_word[*]$_DFF_P_

So 0.30 mW is at closed registers, almost all in the coupling words, whose data pins sit on the shared write-back data and toggle about 4.2 x 10^8 times a second. The other 0.66 mW is at registers that load. The script first failed on the activity's names (6,240 registers without activity), which name a register's pins rather than its nets, and was mended to read them. The 1.0 figure was not traced, so why the loading registers drew so little there is not known.

Not done
--------

The islands were placed by rule and not judged against a set of likely changes. The spine's later tree was not traced to a cause beyond the islands' places and was left with the larger margin, and flat setup and hold keep less than in 1.1.
