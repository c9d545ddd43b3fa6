Lane count at the specification's size
======================================

The first synthesis (run record First synthesis of the slice and the lane count) compared four and two lanes and chose two. One lane had not been tried, because the back end refused ``LANES`` = 1: every Schur word update went to a lane pair, and the back end's throughput test at one lane stopped after two points. The specification allows one to five lanes. Commit bedd158 lets a single lane take a word's two halves in two picks, and the back end's tests then passed at one, two and four lanes.

The whole slice was then synthesized at each lane count with the flow's own script and settings (``make lane-trial``, SS libraries, 909 ps, the same RTL apart from ``SLICE_LANES``), and the testbench's ``workload`` run and the back end's throughput test were run at each count.

=====  ======  ===========  ==============  ===============  ==================  ====================
Lanes  Cells   Flip-flops   Synthesis WNS   Above 68,000     Lane cycles,        Lane cycles,
                                                             ``workload``        back end alone
=====  ======  ===========  ==============  ===============  ==================  ====================
1      95,135  20,676       -153.2 ps       27,135           1,097               1,096.3
2      98,720  21,180       -161.8 ps       30,720           1,112               1,111.8
4      110,001 23,089       -199.5 ps       42,001           1,124               1,120.0
=====  ======  ===========  ==============  ===============  ==================  ====================

Lane cycles are the cycles a four-target point times the lane count, against the limit of 1,126. The two-lane figures equal those of the design as it stood, so the change for one lane left the two-lane netlist's size unchanged.

One lane comes nearest the 68,000-cell estimate and meets the lane-cycle goal with 29 cycles to spare, more than two or four lanes leave. ``SLICE_LANES`` is therefore 1. A lane is a small share of the slice (7,940 cells), so the count moved the size by 3,585 cells only.

Where the cells are
-------------------

The slice and the top were synthesized once more with the hierarchy kept after optimization across it (``set_keep_hierarchy -all -across``), which gives the same totals as the flow's flat synthesis, and ``scripts/unit_cells.py`` summed the cells under each instance.

=====================================  ======
Slice unit                             Cells
=====================================  ======
warp (``u_warp``)                      14,404
residual (``u_residual``)              17,841
sample (``u_sample``)                  5,928
point store (``u_points``)             5,692
record and sums (``u_record``)         3,302
control (``u_ctrl``), pair table       1,259
back end (``u_backend``)               44,229
slice pin registers and glue           2,480
total                                  95,135
=====================================  ======

Within the back end the operand file has 15,090 cells, the lane 7,940, the Schur sequencer 4,467, the point sequencer 4,170, the output packets 3,202, the accumulator pipeline 1,422, the expansion sequencer 1,099, and issue and write-back 6,839.

=====================================  ======
Spine unit                             Cells
=====================================  ======
merge (``u_merge``)                    6,345
loader (``u_loader``)                  2,669
register file (``u_regs``)             1,601
four sample relays                     2,124
APB slave and responder                368
reset tree and glue                    143
top-level port buffers and ties        2,003
total                                  15,253
=====================================  ======

The slice is 40% above the estimate and the spine half of it. The estimate came without a breakdown, so the difference cannot be placed against a planned figure for each unit. What the counts show is that the front end, which forms the residuals in fixed point, holds half of the slice: the warp projects eight pattern pixels through a pipelined divider, and the residual unit interpolates intensity and both gradients for each of them. In the back end, the operand file keeps two points' operands in flip-flops so that the next point's expansion can issue while the Schur update waits for the depth reciprocal. Every flip-flop is a scan flop, and registers are kept as written, because the sign-off's structure check pairs them with the RTL. The spine's buffers hold one packet of each slice in flip-flops, and its relays one stage each way, which is less logic than the plan assumed.

Not run at one lane before the layout: the top's testbench other than ``workload``, mutants and coverage. They run in CI and in the whole sign-off of the layouts that followed.
