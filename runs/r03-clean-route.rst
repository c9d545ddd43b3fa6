Routing with no router markers at both levels
=============================================

The run on commit c758eaa took both levels through every stage to GDS with no router markers, no overflow and met timing at the slow and fast corners. Two reruns of the whole flow gave the same databases.

The slice's 13 markers of the first routing lay where stacked SRAMs abut. Each macro's M4 supply bars stood 48 nm from its neighbour's across the joint. Stacked macros are now placed 0.096 um apart, and the floorplan check holds them to that gap.

At the top an M6 VDD strap ran along the north edge across every north pin, and an M7 strap lay 0.05 um from the edge of u_slice1. M6 straps now keep out of 1 um strips along the north and south edges, and the M7 straps are centred on the spine, so the nearest lies 1.4 um from a slice. That removed all 91 markers in one run. The hot spot in the south band cleared in the same run. Its cells had been upsized and buffered for the failing scan paths, and with the scan ports timed at the shift period in the flow's merged constraints (and false for setup in func mode, since scan ports carry no function there) those paths no longer drive repair. The grid and constraint changes went in together, so which of them cleared the hot spot was not separated.

=================  ===============  =================
Figure             First route      Second route
=================  ===============  =================
slice setup        +31.4 ps         +21.4 ps
slice hold         +9.7 ps          +5.0 ps
slice markers      13               0
top setup          -153 ps          +97.4 ps
top TNS            -13,274 ps       0
top hold           +5.4 ps          +6.7 ps
top markers        91               0
top finish         stopped          final.gds
=================  ===============  =================

Flat timing of the unit with both levels' parasitics (make flat-timing on this run) read +21.4 ps of setup at SS in func mode, +5.0 ps of hold at FF, insertion of at most 370.0 ps and skew of 30.3 ps at SS from the unit's clk pin over all 90,499 flip-flops and SRAMs. The slices' functional budgets hold in all four places, the least margin being 4.9 ps on ev_flag of u_slice1. The shift-mode budgets of the scan pins read down to -579.6 ps and stay open.

::

    unconstrained/func/SS 0.0 <=0 PASS
    setup/func/SS 21.4 >=0 PASS
    hold/func/FF 5.0 >=0 PASS
    insertion/SS 370.0 <=650 PASS
    skew/SS 30.3 <=120 PASS

The slice holds 109,586 cells (13.0% LVT, 6.4% SLVT) in 212.976 x 183.870 um, and the unit is 444.960 x 392.040 um, 1.135 wide over high. The spine strip is 34% filled against a start of 66%, which stays open.

Not run on this database: the whole sign-off, IR drop and the sign-off command's DRC and LVS.
