Clock gating and threshold-voltage recovery
===========================================

Release 1.0 clocked every flip-flop and SRAM in every cycle. Its power breakdown (run record Power by unit in release 1.0) put 38% of a slice's 102.2 mW in register clock pins and the clock network, 32.7 mW in the SRAMs' clock pins, which draw nearly as much at idle as in the workload, and 1.2 mW in register data. The unit at idle drew 403.3 mW against 425.4 mW on the workload. Clock gates in the RTL were added where that breakdown puts the power, and the flow was changed to build a balanced tree through them. A threshold-voltage recovery stage after routing was added for leakage. This record covers the RTL of commit d7f936e and the layouts built from it.

Gates in the RTL
----------------

Every gate is an instance of ``rsu_clock_gate``, which holds the kit's ICGx1 with ``scan_en`` on its test enable. Each SRAM wrapper gates its macro's clock with the macro's chip enable. A register group is gated where its load condition is low for most cycles of the workload or at idle, and the gate's enable is that load condition ORed with the register's own synchronous reset. The hold multiplexer inside the register is then removed. Duties were counted on the testbench's ``workload`` run and on an idle run of 5,000 to 20,000 cycles after reset, in scratch copies of the RTL that are not committed.

==========================================  ======  =====  ======================================================  ===============
Group                                       Flops   Gates  Enable                                                  Workload duty
==========================================  ======  =====  ======================================================  ===============
SRAM clocks (banks, point store, pair table)        11     the macro's chip enable                                 banks about 36%
operand file: couplings, scaled terms,      5,280   159    the slot's own write-back decode, record write, copy    0.02 to 0.52%
temps, record, late copies
accumulator pass stages, bank rows, drain   328     5      the stage's valid bit, or the clear pass                4.8 to 66%
Schur sequencer: job, window entries,       925     6      job take, entry load, candidate or run active           0.07 to 75%
picks, scaling
point engine reciprocal and scale           436     4      the point's finish                                      0.04 to 0.63%
expansion queue data                        300     6      the entry's valid bit                                   36%
output packet buffer                        520     8      the entry's write                                       0.82%
point store valid and host bits, pair       1,152   3      record write or host clear                              0.07 to 0.18%
table low half
warp, divider, multipliers                  about   52     stage valid bits, pair and target loads                 0.28 to 4.75%
                                            2,400
sample ring, interpolator, results          about   18     ring write, stage valid bits, entry writes              0.56 to 6.7%
                                            1,500
residual descriptors, stages, Huber units,  about   41     stage valid bits, phase slots, snapshot                 0.07 to 13.4%
sums                                        3,000
record fields and converted terms           about   22     snapshot, pair load, converter index                    0.28 to 5.0%
                                            900
spine merge buffers and solver data         2,304   33     the entry quarter's write, the solver send              0.82 to 6.5%
spine loader entries, record, beat,         1,003   8      push, take, the slice's load valid                      0.35 to 1.72%
load pins
spine register file, configuration pins,    553     6      register write or reset, not ``cfg_hold``, access       up to 3.4%
APB response
==========================================  ======  =====  ======================================================  ===============

A slice has 316 gates and the spine 47. Left on the free clock are the lane (535 flops, an operation in 77% of cycles, and its adder input register is the accumulator's A1 register), the slice and spine pin registers that capture the other level's pins (a hold margin of +33.7 ps in 1.0), the sample relays, which load in every cycle, the configuration pins of the slice (reloaded in every cycle), ``tag_pipe``, the reset tree and synchronizers, and groups narrower than the least width.

The least group width is 8 flip-flops. At TT an ICGx1 costs 0.83 fJ a cycle when open and 0.34 fJ when closed, plus 2.19 fF of clock pin (about 1.07 fJ at 0.7 V), and a held SDFHx1 to x3 saves 1.09 fJ of internal energy plus its 0.47 fF pin. The gate pays for itself from about 1.1 flops at a duty of 0, 2.5 at 50% and 5.4 at 75%. Eight flops keep a margin of at least 1.5 at 75% and more than 3 below 50%, for the enable logic and the gate's wire, which these figures leave out. The back end used 16 as its own floor.

The function is unchanged at the ports. The testbench's ten runs pass on the gated RTL with 1,097 lane cycles a point, the spine's outputs hash equal to 1.0's in every run, and the unit tests of the front end, back end and spine pass. The gated RTL makes the simulation slower, and the testbench's runs now take 57 to 60 s together.

Mutants on the gated RTL
------------------------

The sign-off mutant check ran at both levels on the first complete gated RTL (commit d7f936e), before any layout:

=====  ===============  ===============  ====================================
Level  All (bar 26)     Control (bar 14) Survivors
=====  ===============  ===============  ====================================
slice  27 of 30         19 of 20         6, 14, 33 and control 111
top    28 of 30         17 of 20         11, 17 and control 97, 102, 109
=====  ===============  ===============  ====================================

Release 1.0 drew slice 28 and 19, top 26 and 17. No mutant on a gate's enable survived. The survivors are analysed in RSU verification, section Results.

Tree through the gates
----------------------

In the slice each SRAM's gate takes the place of the leaf buffer that 1.0 gave the macro, driven from the free tree beside the leaf buffer nearest the macro's clock pin. Hung on that buffer's parent net, the gates clocked the macros about 50 ps after the registers (267.8 ps against at most 230 ps at SS at the tree stage), so they hang one level higher. Register gates are sinks of the free tree, and the tree builder balances the trees behind them.

At the top, with the branch nets and the gates' outputs in one call of the tree builder, the spine's gated registers came late. Flat timing of that layout read:

==============================  ================  ===========================
Figure, flat, SS                One call          Gated trees first
==============================  ================  ===========================
spine arrival, least to most    362.1 to 547.1    372.7 to 398.3
spine skew                      185.0             25.6
unit insertion                  547.1             398.3
unit skew                       203.4             58.7
unit skew at FF                 127.5             39.7
setup / hold, func              -83.4 / -21.0     +17.0 / +5.6 (FF)
==============================  ================  ===========================

The trees behind the 47 gates are therefore built first, and the branch trees after them, so that the builder counts the time behind each gate. The scan hops between registers of different spine gates then missed hold by 2.0 ps after routing, and the routed ECO stage now repairs hold as well (+10.0 ps).

Shift mode
----------

The scan-shift check's chain tracer walked back from a flop's clock pin through buffers and inverters only. On the gated slice netlist it failed every chain::

   scan rsu_slice: chain 1: flops on several clocks ["('clk', False)", '(None, False)']

The tracer and the top's chain stitching now pass from a gate's output to its clock input, and all 8 slice chains and 36 unit chains shift. The flat timing check in shift mode holds ``scan_en`` at 1 by case analysis, as before. The router's timer passes the clock through a gate whose test enable is held at 1, so all 88,503 registers and SRAMs of the gated layouts have a clock in shift, and the check passes with its old constraints. A bad input that stops the clock at every gate (``tests/cases/flat/gates_closed.sdc``) leaves 165,468 endpoints unconstrained in shift and fails.

Outline and threshold voltages
------------------------------

Both outlines stay at 1.0's, and the pins are placed by the same scripts. The gated slice has 11,937 um2 of cells after synthesis, against 13,676 um2 in 1.0, and the floorplan reports a starting utilization of 57.4% over cells and macros against the 62% that set the width. After placement it is 62.9%, inside the floorplan check's bounds. The hand-off check holds the pin map and abstract to 1.0's.

The recovery stage swaps cells off the clock network to the next slower flavour where setup keeps +20 ps at SS and hold +5 ps at FF:

=====================================  ==============  ==============  =============  =============
Figure                                 Slice before    Slice after     Top before     Top after
=====================================  ==============  ==============  =============  =============
setup at SS (ps)                       32.3            20.0            62.4           32.2
hold at FF (ps)                        5.6             5.6             10.0           10.0
cell leakage at TT (uW)                180.5           114.6           39.7           38.2
cell leakage at SS (uW)                1,261.7         851.9           288.6          278.4
SLVT share of cells                    10.7%           3.6%            2.9%           2.3%
=====================================  ==============  ==============  =============  =============

The figures are the stage's own reports, with the flow's parasitics. On the 1.0 layouts the stage took the slice's cell leakage at TT from 142.5 to 67.2 uW. Leakage is 1.5% of a slice's power at TT, so the stage matters mainly at SS, where it is about 7 times larger.

Power
-----

The sign-off ``power`` check ran on the layouts of commit 75c2006 (whole sign-off runs of both levels), and ``make power-idle`` and the breakdown script on the same inputs. Power in mW at TT:

==========================  ============  ============  ============  ============
Group, one slice            1.0 workload  1.1 workload  1.0 idle      1.1 idle
==========================  ============  ============  ============  ============
clock network               12.00         4.16          12.00         3.60
register clock pins         26.32         3.66          27.77         2.86
register data               1.24          2.05          0.01          0.01
combinational logic         4.43          3.83          0.01          0.02
SRAM Liberty                32.65         4.00          32.55         0.00
SRAM fixed allowance        24.00         24.00         24.00         24.00
leakage                     1.57          1.54          1.60          1.55
total                       102.20        43.24         97.94         32.04
==========================  ============  ============  ============  ============

=============================  ============  ============  ==================
Figure                         1.0           1.1           Target
=============================  ============  ============  ==================
spine and bands, workload      16.59         10.19         
unit, workload                 425.39        183.13        at most 340
spine and bands, idle          11.55         5.57
unit, idle                     403.34        133.72        at most 161.3 (40%)
unit, idle, without allowance  307.3         37.7
=============================  ============  ============  ==================

Both power targets are met. The slice's accumulator is now mostly its fixed SRAM allowance (16 of 22.5 mW). The threshold-voltage recovery saves little at TT, because leakage is 1.5 mW a slice and 1.4 mW of that is the SRAMs'.

Not run or open
---------------

No gate was cloned by placement cluster, and the tree builder made no copies. The flat skew is 58.7 ps against the 80 ps target. The four-state reset simulation starts from unknown values, and the start from all ones is the sign-off's gate-level simulation.
