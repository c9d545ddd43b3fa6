Spine registers at the slice pins, and a rebuild from a clean checkout
======================================================================

The least margin on the slices' 400 ps port budgets had been +8.3 ps at ``u_slice1/ev_flag`` on the layouts of commit 7b52e60, and the path had not been analysed. A flat session at SS in functional mode reported it:

::

    Startpoint: u_slice1/ev_flag$_SDFF_PP0_
    Endpoint: u_spine.u_regs.flag_event[1]$_DFF_P_
       577.3 ^ u_slice1/output405/Y (BUFx3_ASAP7_75t_L)
       691.9 ^ wire8957/Y (BUFx5_ASAP7_75t_R)          (214.1, 339.7)
       734.7 ^ load_slew8597/Y (BUFx2_ASAP7_75t_R)     (216.1, 326.4)
       791.0 ^ load_slew8214/Y (BUFx2_ASAP7_75t_R)     (216.2, 312.7)
       843.1 ^ rebuffer1961/Y (BUFx2_ASAP7_75t_L)      (216.4, 285.1)
       927.5 ^ load_slew8231/Y (BUFx2_ASAP7_75t_R)     (217.2, 256.0)
       935.5 ^ u_spine.u_regs.flag_event[1]$_DFF_P_/D  (216.7, 196.6)

The slice pin is at y = 340.1 um and the register at the middle of the unit, 143 um away. The top's placement already moves every spine register that takes a slice output at D to the slice pin (run record r06), but timing-driven placement had put a buffer on this wire first, so the search, which looked only at the pin's own net, did not find the register. The flag registers of the south slices sat at their pins, which lie near the middle.

The search now follows buffers from the pin to the register, moves the register and removes those buffers. That found 412 registers in place of 401 and took out 12 buffers. The budget margin of ``ev_flag`` rose to +268.8 ps, but the least margin became +4.4 ps at ``u_slice1/ld_valid``, whose driving register in the loader lay 147 um from the pin, near the loader logic that it also steers. A trial that moved every spine register that alone drives a slice input, 1,572 of them, to its pin left 3,646 router markers after six rounds of detailed routing (the global route had no overflow), because the registers and their wires crowded the slice edges. Only registers more than 100 um from the pin move now, six in this layout (commit c8ff1b3).

=====================================  ================  ================  ================  ================
Figure                                 7b52e60           outputs traced    every input       c8ff1b3
                                                         (trial)           register (trial)
=====================================  ================  ================  ================  ================
registers moved to output pins         401               412               412               412
registers moved to input pins          0                 0                 1,572             6
router markers                         0                 0                 3,646             0
top setup, flow, SS                    +50.4 ps          +57.7 ps          not reached       +31.3 ps
top hold, flow, FF                     +7.5 ps           +6.3 ps           not reached       +6.7 ps
flat setup, func, SS                   +31.4 ps          +35.7 ps          not run           +22.3 ps
flat hold, func, FF                    +7.3 ps           +6.3 ps           not run           +6.7 ps
least 400 ps budget margin, SS         +8.3 ps           +4.4 ps           not run           +142.3 ps
least -25 ps budget margin             not recorded      +31.4 ps (FF)     not run           +39.3 ps (FF,
                                                                                             shift)
clock insertion, flat, SS and FF       366.1, 244.9 ps   367.5, 245.9 ps   not run           368.3, 246.0 ps
clock skew, flat, SS and FF            36.0, 29.0 ps     28.3, 21.6 ps     not run           34.0, 28.0 ps
=====================================  ================  ================  ================  ================

The flat setup slack fell by 9 ps. Its worst path now runs from the input port ``win_data[116]`` to the loader's entry register, through 300 ps of buffered wire from the north edge, and it is met. The trials were built in the project's build folder and in a scratch folder at THREADS=6 (placement of the third trial at four threads), and their layouts were not kept.

IR drop, tried again
--------------------

The top's ``ir`` check was run alone again on the layouts of commit 7b52e60 with the installed sign-off command (version 1.6d), and read the same 4.348% on VDD and 4.079% on VSS at the supply terminal of ``u_slice3``. The two rows stay in signoff/pending as a fault of the command.

Mutant 15 of the slice
----------------------

The check's netlist of mutant 15 (build/signoff/rsu_slice/mutants/mutated.v) has the inverted constant in the multiplexer that the pair table's write enable selects, since synthesis folds the read priority chain under the write. The mutant therefore grants the warp in every write cycle of the pair table. A hand copy with that change in all four slices passed all ten testbench runs. The table is written only while its slice is idle, and the warp reads both entries of a pair again for every target before it uses them, so the mutant changes nothing at the ports (doc/verification.rst).

Rebuild from a clean checkout
-----------------------------

``make signoff THREADS=6 SIGNOFF_THREADS=8`` ran in a fresh clone of commit 0042e5d with an empty build folder. The flow rebuilt both levels, and the slice's whole run gave SIGNOFF PASS with 28 checks and the same figures as the run at commit fabe353 (setup +45.8 ps, hold +6.8 ps, 104.88 mW). The run was stopped during the top's sign-off when the placement change above was made. The clone was then brought to commit c8ff1b3, where the flow rebuilt only the top's stages, and its top layout came out identical to that of the project's build folder (the same final DEF). The top's whole run on it is below.

::

    PASS  slack        36 of 36 items passed, 445 s
    PASS  electrical   13 of 13 items passed, 397 s
    OPEN  ir           0 of 2 items passed, 610 s
    PASS  mutants      2 of 2 items passed, 1525 s
    PASS  drc          3 of 3 items passed, 2208 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN rsu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The run (``-j 8 --record``, 37 minutes) gave setup +43.4 ps and hold +6.7 ps through the slice views, 436.02 mW, 99.43% of lines and 98.58% of branches covered, and the same seven surviving mutants as before (26 of 30 caught, 17 of 20 in control logic). The IR items read as they did at commit 7b52e60, because the slices' current still meets the grid at the same nodes. The output excerpt is in runs/excerpts/rsu-signoff-c8ff1b3.txt, and the slice's from the clean rebuild in runs/excerpts/rsu_slice-signoff-0042e5d.txt.

The project's own checks then ran in the same clone: flat timing passed 116 of 116 items with the figures in the table above, the scan shift simulation passed all 8 slice chains and all 36 top chains, the four-state simulation passed 15 of 15 checks, the floorplan checks passed at both levels with the spine utilization open at 31.9%, the flow gate passed, and ``make ir-top`` read 1.933% on VDD and 0.998% on VSS, worst at clock buffers of the south band below slice 3 (1.904% and 1.126% at commit 7b52e60). The VDD figure keeps 0.067 points of the top's 2% share, which is little. A run of the same check with the slices' power set to nearly zero still read 1.649% on VDD, at a clock buffer of the south band below slice 0, so most of the drop comes from the band's own cells and the lower layers of the grid under them, not from the mesh that feeds the slices. The cells of the south band between x = 180 and 280 um draw 3.08 mW in about 800 um2, some 3.8 W/mm2, against about 2.7 W/mm2 over a slice. A rough sensitivity run, with the slices' power near zero and one group of layers at a resistance near zero in turn (``set_layer_rc -resistance 1e-7`` in a scratch copy of the check), shows where that drop lies:

==============================  ===============
Layers near zero resistance     VDD drop
==============================  ===============
none                            1.649%
M1 and M2 rails                 0.646%
M3 and M4                       1.645%
M5 and M6 straps                0.624%
M7 straps                       0.870%
M8 and M9 mesh                  1.548%
==============================  ===============

The drop lies in the rails and the M5 and M6 straps that spread the current sideways under the band's dense cells, and little in the mesh. Denser M5 or M6 straps in the bands would take tracks from the pins' routing there, so the grid under the band has not been changed for it yet. The hand-off views were rebuilt from these layouts, and a new check of the project's own, ``make check-handoff``, held them to each other and to the layout and passed 21 of 21 items (abstract size and pins, netlist, pin map, the pins and arcs of the three Liberty views, each view's clock-to-output shorter than the slower one's, and the clocks of both modes' constraints). It failed when the slow view was given as the fast one. The views have not been used by a chip-level run.

Supply of the port bands
------------------------

The sensitivity run above put the top's VDD drop in the rails and the M5 and M6 straps under the south band. Each band had one M6 strap pair, near its outer edge, so the current of the band's dense cells near the spine ran sideways on the rails and on M5 to it. Each band now has a second M6 pair above the middle of its rows (commit 45decf5), which takes a few of the band's M6 tracks. The flow stayed free of overflow, router markers and electrical violations. A trial build read 1.494% on VDD with the cell powers of the earlier sign-off run, some of whose cells no longer exist. With the powers of its own sign-off run the check read 1.679%, and that is the figure that stands.

=====================================  ================  ================
Figure                                 c8ff1b3           45decf5
=====================================  ================  ================
top IR drop, own check, VDD            1.933%            1.679%
top IR drop, own check, VSS            0.998%            0.925%
top IR drop, sign-off (VDD, VSS)       4.348%, 4.079%    4.341%, 4.076%
top setup, flow, SS                    +31.3 ps          +91.3 ps
top hold, flow, FF                     +6.7 ps           +8.1 ps
top setup, sign-off                    +43.4 ps          +74.8 ps
top hold, sign-off                     +6.7 ps           +8.1 ps
top power                              436.02 mW         437.15 mW
flat setup, func, SS                   +22.3 ps          +35.7 ps
flat hold, func, FF                    +6.7 ps           +7.3 ps
least 400 ps budget margin, SS         +142.3 ps         +123.0 ps
least -25 ps budget margin             +39.3 ps          +42.5 ps
clock insertion, flat, SS and FF       368.3, 246.0 ps   365.8, 244.4 ps
clock skew, flat, SS and FF            34.0, 28.0 ps     35.0, 27.5 ps
spine strip utilization, placed        31.9%             31.6%
=====================================  ================  ================

The changed grid also changed the placement, and the timing came out better. The worst setup and hold paths of flat timing now lie inside the slices. The top's whole run at commit 45decf5 (``-j 8 --record``, 36 minutes, in the clone, whose top the flow rebuilt) passed 28 checks with only ``ir`` open as listed, the same seven mutants surviving and the same coverage, so its verdict was again SIGNOFF OPEN. The output excerpt is runs/excerpts/rsu-signoff-45decf5.txt, and that of the run at commit c8ff1b3 runs/excerpts/rsu-signoff-c8ff1b3.txt. The scan shift simulation (8 and 36 chains), the four-state simulation (15 of 15), the floorplan checks (spine utilization open at 31.6%), the flow gate and the hand-off check (21 of 21) passed on these layouts.
