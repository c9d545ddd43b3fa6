Lane counts one to five
=======================

The specification allows ``LANES`` from one to five and states the throughput limit in lane cycles (1,126 for a four-target point). The first lane trial (run record Lane count at the specification's size) measured one, two and four lanes only, and the specification then applied the limit to every count. The trial was run again at all five counts on the RTL of commit 76c9187 and the slice constraints of cf5ec57 (``make lane-trial``, now with ``LANE_TRIAL_COUNTS`` of 1 to 5): the whole slice synthesized with the flow's script at each count, the testbench's ``workload`` run and the back end's throughput test.

=====  =======  ==========  =============  ============  =============
Lanes  Cells    Flip-flops  Synthesis WNS  Lane cycles,  Lane cycles,
                                           workload      back end
=====  =======  ==========  =============  ============  =============
1      80,991   21,486      -96.1 ps       1,097         1,096.3
2      89,401   21,990      -184.8 ps      1,112         1,111.8
3      102,025  23,185      -125.7 ps      1,524         1,524.0
4      104,867  23,899      -364.7 ps      1,124         1,120.0
5      120,190  25,174      -173.1 ps      1,325         1,319.5
=====  =======  ==========  =============  ============  =============

Three lanes retire a point every 508 cycles and five every 265, against 556 and 281 at two and four. The odd lane adds 9% and 6%, because it has no partner for the paired word updates and takes only the operations that update no sum (design review, case R11). At three and five lanes the limit is therefore missed, by 398 and 199 lane cycles, and the specification's section Size and throughput lists both as misses. Meeting it there would need a schedule in which the odd lane takes single-half word updates in step with the pairs, which the sequencer's tables do not have. The design stays at one lane, which meets the limit with 29 lane cycles to spare.

The cell counts follow the front end's widening of commit 76c9187. The one-lane slice has 14,144 cells fewer than release 1.0's 95,135, since clock gates took the place of hold multiplexers in release 1.1, and 5,565 more than the RTL before the widening (75,426 by the same script). The synthesis WNS is before placement and repair, as in the first trial.
