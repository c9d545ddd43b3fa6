First whole sign-off of the slice
=================================

The sign-off command ran whole on the slice of commit c758eaa (``signoff run signoff/rsu_slice.toml -j 4``, 50 minutes). Of its checks 23 passed, among them bench, coverage, mutants, gatesim, equiv, rtl, crossings, placement, macros, grid, routing, power, slack, clocks, electrical, sdc, constrained and exceptions. It measured 34.7 ps of setup slack and 2.9 ps of hold slack over all modes and corners, and 104.78 mW on the workload.

::

    FAIL  ir           drop/VDD: 1.313 % (at most 1), 9.19 mV at clkbuf_leaf_141_clk (18.792, 123.93)
    FAIL  lvs          gds/cells: 256 cells differ between the GDS and the database
    FAIL  drc          gds/cells, rule/M4.S.2 (214), rule/M4.W.5 (30)
    FAIL  structure    unread_input: ld_addr[9]
    ERROR record       runs/signoff.csv has no row for rsu_slice

The GDS merge read the DEF with the reader mode that draws LEF geometry always, so every cell master was drawn from its abstract. With the mode that leaves cells for the kit's layouts, LVS passed on the regenerated GDS (7 of 7 items) in a run of its own. Bit 9 of the load address pin is reserved and now listed as an allowed unread input, after which structure passed (7 of 7).

The M4 markers lay along the SRAM pin columns (the east banks' pins at x = 46.7 um, the point memories' at x = 80.1 um), in the cells drawn from their abstracts. On the regenerated GDS the deck passed (3 of 3 items, ``--only drc,lvs,structure``). That GDS was streamed from a rerun of the slice flow that took up a grid change then being tried, so the deck result belongs to that layout, not exactly to c758eaa.

The drop of 1.313% lay at a clock leaf buffer on rows that start just past the west bank column's halo. The regular strap pair nearest them fell inside the halo and never met the rails, so those rails were fed from 5.2 um away through one via stack. An M5 strap pair at each row end more than a quarter pitch past the regular straps took the drop to 0.54% on VDD and 0.53% on VSS (``--only power,ir`` on the rerouted slice, 104.9 mW), with routing still free of markers and +35.7 ps of setup and +7.3 ps of hold. The record check needs a whole run with ``--record``, which has not been made.

Not run: the whole sign-off of the top, which needs a passing slice run for its levels check.
