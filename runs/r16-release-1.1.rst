Clean rebuild and release runs of 1.1
=====================================

Release 1.1 was rebuilt from two clean checkouts of commit 95d5000, each with an empty build folder and an empty home folder, side by side on the 15 cores. The commit holds the gated RTL of commit d7f936e, the flow of commit 75c2006 and the unit tests for the mutant survivors (commit 657cba6).

In the first clone, ``.ci/run`` passed in 53 minutes: the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the flow through detailed routing, the early sign-off of both placed levels, the floorplan checks, the flow gate and both equivalence proofs. ``make handoff THREADS=6`` then wrote the hand-off views from that build in 42 s.

In the second, ``make signoff THREADS=6 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--release`` rebuilt both levels (12 minutes), ran the whole sign-off of the slice (60 minutes) and of the top (80 minutes, with its DRC the last check to end), each with the release bars, under which no item may stay open, and then the project's own checks, which build the hand-off views. It took 2 hours 36 minutes and ended with exit 0. ``make handoff THREADS=6`` in the same clone found every view up to date.

The final DEF files of both levels were byte-identical in the two clones and to those of commit 75c2006 (SHA-256 prefixes 9f88bfa68dce2689 for the slice and d0a5cb50c1f27b8d for the top). The hand-off views of the two clones were byte-identical, except for the GDS, whose records differ only in their dates (the BGNLIB and BGNSTR records).

Whole sign-off
--------------

Both levels passed. The slice ended SIGNOFF PASS with 29 checks, and the top SIGNOFF PASS with 30, among them ``levels``, which read the slice's report, and ``record``, in which all of the 16 slice figures and 18 top figures lay within 2% of runs/signoff.csv. The excerpts are runs/excerpts/rsu_slice-release-95d5000.txt and runs/excerpts/rsu-release-95d5000.txt:

::

    PASS  ir           2 of 2 items passed, 1445 s
    PASS  drc          3 of 3 items passed, 4783 s
            note: the deck ran on 352 of the die's 1760 windows; --seed draws others
            note: 216162 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's IR drop reads 1.826% on VDD and 1.911% on VSS against 2%. The command still takes each slice's whole current at one node of its supply terminal, as in 1.0, but at 43.24 mW a slice that node's drop is within the limit.

Own checks
----------

Every own check passed on the same layouts, and only the listed spine utilization stayed open.

==================================  ============================================================================
Check                               Result
==================================  ============================================================================
flat timing                         116 of 116 items; setup +17.0 ps (SS), hold +5.6 ps (FF), shift +6,759.5 ps
                                    and +5.6 ps; insertion 398.3 ps and 266.7 ps, skew 58.7 ps and 39.7 ps;
                                    least budget margins +89.6 ps (maximum) and +31.2 ps (minimum)
scan shift                          8 slice chains of 2,585 to 2,586 flip-flops, 36 at the top
four-state reset                    15 of 15
floorplan, slice                    every item passed, 62.9% placed, SLVT 4.9% placed
floorplan, top                      every item passed but the spine's 27.1% (open, listed)
IR drop of the top, own check       0.928% on VDD, 1.051% on VSS, against 2%
hand-off check                      27 of 27, against 1.0's pin map and abstract too
chip context                        CHIP CONTEXT PASS; setup +634.5 ps, hold +23.5 ps in the chip
flow gate                           PASS
unit tests                          spine, front end, back end and FP units pass in the second clone; sample
                                    round trip 9 cycles in every slice
==================================  ============================================================================

1.1 against 1.0
---------------

===================================  =======================  =======================
Figure                               1.0, dea207f             1.1, 95d5000
===================================  =======================  =======================
slice setup, SS                      +50.2 ps                 +24.5 ps
slice hold, FF                       +7.2 ps                  +6.0 ps
top setup, SS                        +75.2 ps                 +24.8 ps
top hold, FF                         +10.1 ps                 +9.9 ps
flat setup and hold                  +36.5 ps, +7.3 ps        +17.0 ps, +5.6 ps
flat insertion, SS and FF            364.2 ps, 245.2 ps       398.3 ps, 266.7 ps
flat skew, SS and FF                 32.9 ps, 26.4 ps         58.7 ps, 39.7 ps
slice power, workload                102.20 mW                43.24 mW
spine and bands, workload            16.59 mW                 10.19 mW
unit power, workload                 425.39 mW                183.13 mW
unit power, idle                     403.34 mW                133.72 mW
slice IR drop, VDD and VSS           0.498%, 0.506%           0.469%, 0.467%
top IR drop, sign-off                4.335%, 4.517% (open)    1.826%, 1.911%
top IR drop, own check               1.563%, 0.963%           0.928%, 1.051%
slice cells, synthesis and routed    95,135 and 105,904       75,415 and 88,718
spine cells, synthesis and routed    15,253 and 25,480        11,338 and 25,239
slice cell area                      16,228 um2               14,851 um2
slice utilization, start and routed  62%, 69.0%               57.4%, 65.4%
SLVT share, slice and top            8.3%, 4.2%               3.6%, 2.3%
slice wire length                    817,126 um               727,010 um
slice coverage, lines and branches   99.38%, 98.41%           99.40%, 98.25%
top coverage, lines and branches     99.45%, 98.58%           99.46%, 98.42%
slice mutants, all and control       28 of 30, 19 of 20       27 of 30, 19 of 20
top mutants, all and control         26 of 30, 17 of 20       28 of 30, 17 of 20
lane cycles a four-target point      1,097                    1,097
DRC markers outside stock classes    0, 0                     0, 0
===================================  =======================  =======================

Power
-----

``make power-breakdown`` and ``make power-idle`` ran on the sign-off folder and build of the second clone (``POWER_SIGNOFF``, ``POWER_FLOW``, ``POWER_THREADS=4``), with the method of run record Power by unit in release 1.0. Power in mW at TT, for one slice:

======================  ============  ============  ============  ============
Unit                    1.0 workload  1.1 workload  1.0 idle      1.1 idle
======================  ============  ============  ============  ============
warp                            4.70          0.81          4.68          0.50
residual                        7.45          1.23          7.37          0.63
sample                          3.80          0.63          3.16          0.39
point store                    14.19          6.28         14.18          6.27
pair table                      5.34          2.21          5.34          2.16
record                          1.57          0.40          1.60          0.36
control                         0.25          0.09          0.26          0.09
operand file                   12.96          2.58         12.76          1.00
lane                            2.80          2.91          1.00          1.19
sequencers                      3.78          1.70          3.75          0.84
output packets                  1.13          0.18          1.13          0.13
accumulator                    42.69         22.48         41.70         17.31
issue and write-back            0.11          0.15          0.10          0.14
pin registers and glue          1.44          1.59          0.90          1.03
total                         102.20         43.24         97.94         32.04
======================  ============  ============  ============  ============

The spine and port bands:

=======================  ============  ============  ============  ============
Unit                     1.0 workload  1.1 workload  1.0 idle      1.1 idle
=======================  ============  ============  ============  ============
APB slave and responder          0.11          0.07          0.11          0.07
register file                    1.28          0.35          1.26          1.18
loader                           2.02          0.27          1.98          0.20
merge                            5.37          1.41          5.30          1.07
sample relays                    7.08          7.41          2.76          2.91
reset tree                       0.02          0.02          0.02          0.02
port buffers                     0.58          0.52          0.00          0.00
clock to the slices              0.13          0.13          0.13          0.13
total                           16.59         10.19         11.55          5.57
=======================  ============  ============  ============  ============

At idle a slice's clock network draws 3.60 mW, which is the free tree, the gates' clock pins and the branches to the registers left on the free clock. Of the 2.86 mW of register clock pins that remain, the lane and the pin registers take 1.41 mW, since the gating rule leaves them on the free clock (run record Clock gating and threshold-voltage recovery). Every SRAM's Liberty power is zero at idle, because its gate is closed. In the workload, register data rose from 1.24 to 2.05 mW a slice, and the operand file's share went from 0.01 to 0.97 mW, more than the whole rise. Its flip-flops lost their hold multiplexers, and their data pins are likely to follow the write-back data while their gates are closed. That cause is inferred from the breakdown and was not traced. The spine's register file draws more at idle (1.18 mW) than in the workload (0.35 mW), and that was not analysed. Without the specification's fixed SRAM allowance of 96 mW, the unit draws 37.7 mW at idle.

Release 1.0 rebuilt
-------------------

A third clean checkout, of commit 9f77ead (release 1.0), ran ``make flow THREADS=6`` on the same machine in 15 minutes and passed the flow gate. Its stage reports give the figures recorded for 1.0: the slice at +36.5 ps setup and +4.3 ps hold after routing with 105,904 cells, and the top at +64.0 ps and +10.2 ps after its repair with 25,480 cells. Release 1.0 therefore still builds from its commit. Its sign-off was not run again.

Not run or open
---------------

The sign-off runs were the ``--release`` runs alone, since a release run makes every check and applies the release bars as well. The chip context, hand-off and unit tests ran in the clones as listed, and the Murphi models and the lane trial were not run. The idle bench ran with one seed, on ``u_slice0``'s activity. The spine's starting utilization stays open, and no clock gate is cloned (run record Clock gates cloned by placement cluster).
