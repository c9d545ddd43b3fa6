A third spine width, and the unit's port registers
==================================================

The trials below ran on the one-lane slice of commit 960d99a and were judged at global route. The first four port-register trials ran in the project's build folder at six threads. The others ran in build folders of their own, with the slice's build copied in, at four threads for the top (three for the 15 um and 12 um spines without port-register moves).

A narrower spine with strap-free lanes over the north slices
--------------------------------------------------------------

The spine's width is set by the vertical tracks of its north half. With 15 um the strip of the spine and its channels is 19 um across, about 396 M5 and 297 M7 tracks, of which about 630 are free of supply straps, and the north half carries the 416 load and output signals of the south slices besides its own wiring. At 18 um it has about 730 free tracks. The north slices' sample buses already have a 10 um lane over the spine-side edge of each south slice where M7 has no straps. The third attempt gave the south slices' load and output buses the same: a 10 um lane free of M7 straps over the spine-side edge of each north slice, from the channel to the north band, with the spine at 15 um.

=====================================  ===============  ===============  ===============
Figure at global route                 18 um, lanes     15 um, lanes     12 um, lanes
                                       over all four    over all four    over all four
=====================================  ===============  ===============  ===============
unit width                             437.616 um       434.592 um       432.000 um
overflowing gcell edges                0                1                1,279
setup, SS                              +45.8 ps         -155.9 ps        -53.3 ps
hold, FF                               +7.0 ps          +7.3 ps          -26.5 ps
=====================================  ===============  ===============  ===============

At 15 um the one overflowing edge was horizontal, at (206.9, 295.3) um on the north-west slice's spine edge, on ``win_data[43]``, and the worst setup paths had been led round the crowded north half. The lanes did not draw the south slices' buses: those pins face the 2 um channel, so a bus over a north slice still has to turn into the spine through the channel's horizontal tracks beside the pins, where the spine's own wires are. The 18 um build with lanes over all four slices finished with 0 markers, +47.0 ps of setup and +8.1 ps of hold, against +64.0 ps and +10.2 ps without the north lanes, which also take M7 straps off the north slices' supply. The spine stays at 18 um with lanes over the south slices only, and its logic fills 31.8% of the strip (floorplan check of commit 960d99a), an open item with three attempts: 15 um (failed in detailed routing, run record First whole sign-off of the top, and the 18 um spine), 18 um (routes), and 15 um with north lanes (this record).

Port registers beside their pins
--------------------------------

In the placer's own placement the unit's port registers lay far from their pins: the window registers 151 um on average (174 um at most), the solver output registers 54 um, and the north slices' sample response registers 91 and 106 um (south band pins, registers pulled towards the relays at mid-height). Trials moved them after the timing-driven placement and before repair, with repair buffers between pin and register taken out, an input register together with the gate in front of its D (the window's two entry registers and their selects) and an output register with the inverter behind its QN.

============================================================  ==========  ====================  =============
Trial, 18 um spine                                            Registers   Overflowing edges     Setup at GR
                                                              moved       at global route
============================================================  ==========  ====================  =============
placer's placement                                            0           0                     +45.8 ps
all, at the pin in the band                                   871         40,831                -413.7 ps
all, at the pin, the rest of the logic placed again           871         11,764                -156.2 ps
all, spread over the band's rows, logic placed again          851         2,949                 -3.5 ps
those over 60 um from the pin                                 653         1,634                 -1.1 ps
those over 60 um, with 10 um bands                            635         979                   +11.4 ps
those over 40 um, in the band or 30 um of spine below it      785         403                   -78.6 ps
window registers only, in the band or 30 um of spine below    259         2                     +10.8 ps
============================================================  ==========  ====================  =============

No trial routed. The congestion lay in the north band and the north end of the spine, at the spine-side corners of the north slices. Under the 11 um of window pins the band has about 82 um2 of rows, while each window bit's two entry registers and their selects need about 140 um2 for the 128 bits. Spread along the band, each register needs two horizontal tracks, one from its pin and one back to the spine, and the band has 294 (M4 and M6) for all of its pins. In the spine's north end the same registers compete with the vertical traffic that sets the spine's width. The port registers therefore stay where the placer puts them. The flat timing of the final layouts gives the margin left on the port budgets (section Budgets in the README).
