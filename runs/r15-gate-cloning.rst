Clock gates cloned by placement cluster
=======================================

The slice's register gates stand where the placer puts them, one gate for each enable. ``make gate-spread`` walks the tree behind each gate to its registers and measures how far they lie from it. On the final layout of commit 95d5000 (clean rebuild of release 1.1) it reads:

::

    spread rsu_slice: 316 gates, 18605 sinks, 1135 tree buffers behind them, 149 with a sink over 50 um away, farthest 121.2 um (u_ctrl.u_point_gate.u_icg)
    spread rsu: 47 gates, 3844 sinks, 330 tree buffers behind them, 41 with a sink over 50 um away, farthest 157.1 um (u_spine.u_merge.g_buffer\[1\].u_buffer.g_entry\[1\].g_quarter\[3\].u_quarter_gate.u_icg)

The widest groups are the operand file's 32-bit coupling words, whose bits feed lanes and write-back across the slice (up to 105 x 86 um), and the Schur sequencer's window entries (298 flip-flops over 97 x 142 um). A gate that clocks registers that far apart would be cloned by placement cluster, so that each copy sits beside its part and drives a short tree. Whether that pays was tried at the tree stage, which is where it acts.

Trial
-----

``make clone-trial-slice CLONE_TRIAL_SPAN=S`` takes the slice's placed database, splits each register gate's sinks at the median of the wider side until each part spans at most S um or would fall under the least group width of 8 flip-flops, gives every part beyond the first its own copy of the gate on the same clock, enable and test enable at the part's centre, legalizes, and runs the slice's tree stage unchanged in a folder of its own (build/trials). SRAM gates are left as they are. Both trials started from the placed slice of 95d5000 (its DEF equal to the clean rebuild's) at 6 threads.

=====================================  ==============  ==============  ==============
Tree stage of the slice                No clones       Span 50 um      Span 80 um
=====================================  ==============  ==============  ==============
gates cloned, copies added             0, 0            173, 445        77, 112
clock gates                            316             761             428
buffers behind the gates               1,135           762             1,170
clock buffers in all                   1,351           1,247           1,522
buffers on the free tree               216             485             352
skew at SS, registers and SRAMs (ps)   86.6            102.6           109.9
skew at FF (ps)                        60.5            72.3            65.0
setup at SS (ps)                       +26.3           +27.5           +22.5
hold at FF (ps)                        +6.6            +6.2            +6.1
=====================================  ==============  ==============  ==============

The figures are the tree stage's own reports and ``make gate-spread`` on each trial's database. Neither trial was routed.

Decision
--------

Clones are not used. With 50 um parts the trees behind the gates shrink by a third, but the free tree has to reach 761 gates instead of 316 and grows from 216 to 485 buffers, and that part of the network toggles in every cycle. The gated part runs only at the groups' duties, which are under 1% for most of the operand file and the sequencers' data, so the trade goes the wrong way for power. Counted by elements, the free network and the closed gates make most of a slice's 3.60 mW of clock power at idle (run record Clock gating and threshold-voltage recovery), and twice the elements would add roughly 4 mW a slice at idle; this is an estimate by count, not an analysis. The tree builder also balances the many small gated trees less well, and skew rose by 16 ps at SS. The enables meet timing at SS without clones, and the flat skew of the released layout is 58.7 ps against the 80 ps target, so no timing figure calls for them either. The wider span cloned fewer gates and came out worse than both, with more buffers and more skew.

The spine was not tried. Its strip is 18 um wide and 392 um tall, so its gated groups spread along it (up to 157 um), and the same trade holds for its buffers, whose duties are under 7%. A gate that clocks registers up to 121 um away in the slice and 157 um away in the spine stays a listed weakness of release 1.1. Clones would pay if the gated groups were busy most of the time, which the least group width and the breakdown rule out here.
