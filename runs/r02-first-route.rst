First routing of both levels
============================

The slice was taken through every stage to GDS, and the top through detailed routing, on the RTL of the working tree between commits 21b3de8 and 115e5e1 (two lanes, synthesis with the layout margin). The RTL changed during the run, so these figures describe that netlist and not a tagged commit.

========================  ========  =================  ============  =========  =========
Slice stage               Runtime   WNS / TNS (ps)     Hold (ps)     Overflow   Markers
========================  ========  =================  ============  =========  =========
place                     36 s      +23.5 / 0          -22.9         -          -
clock tree                52 s      +24.9 / 0          +6.2          -          -
global route              20 s      +26.1 / 0          +9.4          0          -
detailed route            23 s      +31.4 / 0          +9.7          0          13
========================  ========  =================  ============  =========  =========

The slice has 108,830 placed cells and 21,180 flip-flops in 213.0 x 183.9 um, with 6.2% SLVT. Its insertion delay is 170 to 228 ps at the slow corner against the 320 ps budget, and skew 50 to 52 ps against the 80 ps target.

The 13 router markers lie where stacked SRAMs abut: the M4 supply bars of neighbouring macros stand 48 nm apart across the joint. A scratch floorplan with a 0.096 um gap between stacked macros routed with none.

The SRAM clock pins were first hung straight on the leaf net above their nearest register leaf. Their 25 fF made them the latest sinks, and slow-corner skew read 91.3 ps. Each SRAM now has its own BUFx12f leaf buffer, which gave 45.4 ps and 2,106 hold buffers (2,139 before).

========================  ========  =================  ============  =========  =========
Top stage                 Runtime   WNS / TNS (ps)     Hold (ps)     Overflow   Markers
========================  ========  =================  ============  =========  =========
place                     25 s      -381 / -7,707      -             -          -
clock tree                39 s      -162 / -18,907     +3.9          -          -
global route              17 s      -168 / -14,852     +2.2          0          -
detailed route            175 s     -153 / -13,274     +5.4          0          91
========================  ========  =================  ============  =========  =========

Every failing top endpoint is a scan path: the scan_out ports, the slices' scan_en and scan_in pins, and scan enables of pclk flops, which the flow's merged constraints reached from scan_en through the clk-to-pclk bound. Most of the 91 markers are shorts under the north pins, where an M6 VDD strap runs along the north edge; the rest lie in a crowded spot of the south band. The finish stage stopped, since extraction refuses a layout with shorts.

The clock reaches each slice clock pin at about 180 ps against the 220 ps budget. Insertion including the slices' view latency is 335 to 445 ps and skew 84 to 95 ps (from the views, not measured flat).

Next: a gap between stacked SRAMs, supply straps off the north pins, shift-mode timing for scan ports in the flow's constraints.
