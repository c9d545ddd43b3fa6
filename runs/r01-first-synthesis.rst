First synthesis of the slice and the lane count
===============================================

The first synthesis of the complete slice RTL (commit 758f89a, four lanes, SS libraries, 909 ps) mapped to 146,055 cells with 24,721 flip-flops, about twice the 68,000 cells that the requirements estimate. Its first placement missed setup by 112.7 ps, with all twenty worst endpoints in the Schur candidate picker of the back end (about 35 gate levels from the cursor through the bank candidate add, the blocked compares and a serial pick over the banks).

The back end's operand file was the cause of most of the size. Every register could be written by every lane and read by every operand port, so twelve read ports of about sixty words each were built as wide multiplexers. Synthesized alone it was 146,312 generic cells.

The operand file was rebuilt with each lane's multiplexers and each register's write ports taken from the generated program, the scaling reads were split by lane, and the Schur picker now registers its candidates a cycle ahead. The back end alone then mapped as follows.

=================  ========  =========  ==============  ====================
Back end           Cells     Flops      Synthesis WNS   Lane cycles a point
=================  ========  =========  ==============  ====================
4 lanes, before    96,767    14,498     -426 ps         1,113.2
4 lanes, after     72,680    14,440     -117 ps         1,125.6
2 lanes, before    67,288    12,587     -156 ps         1,107.4
2 lanes, after     57,686    12,561     -169 ps         1,110.6
=================  ========  =========  ==============  ====================

Lane cycles are cycles a four-target point times the lane count, from the back end's own throughput test, against the specification's limit of 1,126. The whole slice mapped to 120,484 cells at two lanes before the back-end changes.

Two lanes were chosen. They come nearest the 68,000-cell estimate, and four lanes left only 0.8 lane cycles of margin after the picker's bank sit-out rule. The slice is still larger than the estimate, so a second pass on the back end's storage and a look at the front end follow.

Not yet run: placement of the two-lane slice, and the top-level bench on the integrated slice.
