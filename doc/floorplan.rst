RSU floorplan and clocking
==========================

The unit is a rectangle with four copies of the hardened slice in its corners and the spine, which is top-level logic, in a vertical strip between them. The west slices are placed upright (R0) and the east slices mirrored about the Y axis (MY), so every slice pin faces the spine. Thin bands of top-level rows run along the north and south edges and between the north and south slices. They hold the port registers and the horizontal routing to the pins.

::

      north band: window, solver and scan pins, clk at the spine centre
    +-------------------+--+-------+--+-------------------+
    |                   |  |       |  |                   |
    |  u_slice1  R0     |  |       |  |     MY  u_slice2  |
    |                   |  |       |  |                   |
    +-------------------+  |       |  +-------------------+
  APB pins    north-south channel  |  |
    +-------------------+  | spine |  +-------------------+
    |                   |  |       |  |                   |
    |  u_slice0  R0     |  |       |  |     MY  u_slice3  |
    |                   |  |       |  |                   |
    +-------------------+--+-------+--+-------------------+
      south band: sample pins in slice order, west to east

Release 1.1 keeps both outlines, every pin position and the scripts' placement rules of release 1.0, and adds clock gates to the RTL and a threshold-voltage recovery stage after routing (sections Clock gates and Threshold voltage). Its layout figures are in the run record Clock gating and threshold-voltage recovery and in the README. The sizes below are those of release 1.0 as built. Unless a figure names another source, it comes from the floorplan logs, stage reports and DEF files of the layouts of commit 4583534, which took the slice to GDS and the top to GDS with the slice merged in. The clean rebuild of commit dea207f, from an empty build folder, rebuilt both levels with final DEF files identical to those, byte for byte, and its stage reports give the same figures. The flat clock and boundary figures, the power and IR-drop figures and the sign-off results come from that rebuild and the whole sign-off run that followed it, in which the project's own checks ran as well (RSU project checks, section Results). The section Sources of the figures separates settings, measurements, derived figures and estimates.

Slice
-----

Height
~~~~~~

Each slice holds two macro columns of four 256x64 banks, 42 um each, and one column of two 256x128 point memories, 84 um each. Stacked macros are placed 0.096 um apart, two M4 pitches, because each SRAM brings its M4 supply bars out along its top and bottom edges, and abutted macros put VDD and VSS 48 nm apart across the joint. The first routing showed 13 router markers there. A bank column is therefore 4 x 42 + 3 x 0.096 = 168.288 um tall and the point column 2 x 84 + 0.096 = 168.096 um.

The slice is 681 rows of 0.27 um, 183.87 um. That is 15.6 um more than the columns need, and the height is set by the unit's aspect ratio rather than by the macros. The unit is 2 H + 24.3 um tall (two slices, two bands and the channel) and 2 W + 22 um wide (two slices, two 2 um channels and the least spine of 18 um), where the slice width W follows from the slice area A at 62%:

    W = A / (0.62 x H)

With A = 23,659 um2 of cells and macros (below), the plan's 176.04 um slice would give W = 216.8 um and a unit 1.21 wide over high, beyond the specification's limit of 1.2. Solving for H, a width over height of 1.2 needs at least 176.9 um (655 rows), and 1.0 is reached at 194.9 um (722 rows). At 681 rows the unit is 1.115, and the slice can take about 1,900 um2 more, some 14% of its cell area, before the unit reaches 1.2. The columns stand on the south edge, so all of the spare height lies along the north edge, beside the pair table.

Width
~~~~~

The width was set in release 1.0 by the starting utilization of 62% over cells and macros, and rounded up to 0.432 um, which both the placement sites and the M5 tracks divide. It is now fixed at that value, 207.792 um, because the chip has placed the unit by its 1.0 abstract, and the floorplan reports the starting utilization at it. The gated slice of release 1.1 has 11,937 um2 of cells after synthesis, without the hold multiplexers that its gates replaced, and starts at 57.4%.

===================  =====  ============  ==========
Macro                Count  Size (um)     Area (um2)
===================  =====  ============  ==========
``fakeram_256x64``   8      16.72 x 42.0  5,617.9
``fakeram_256x128``  2      16.72 x 84.0  2,809.0
``fakeram7_64x256``  1      33.25 x 46.8  1,556.1
total                11                   9,983.0
===================  =====  ============  ==========

The synthesized slice has one FP32 lane and 95,135 cells, 20,676 of them flip-flops, against the plan's estimate of 68,000 cells (run record Lane count at the specification's size). The floorplan run measures 13,676 um2 of cells, so

    W = (13,676 + 9,983) / (0.62 x 183.87) = 207.54 um

which rounds up to 207.792 um (481 x 0.432 um).

Macros
~~~~~~

The macros follow the data flow from west to east. The banks face a shared lane channel that holds the FP32 lane, the forwarding logic and most of the SRAM hold cells. The point memories sit back to back with the east banks and face the logic. The pair table is at the north edge, facing west into the warp logic. The interface band along the spine edge holds the slice's pin registers. Positions are in the slice's own frame.

=================  ===========  ===================  ==================  =========
Object             Orientation  x (um)               y (um)              Pins face
=================  ===========  ===================  ==================  =========
west banks, 4      MY           0 to 16.72           0 to 168.288        east
lane channel                    16.72 to 46.72
east banks, 4      R0           46.72 to 63.44       0 to 168.288        west
point memories, 2  MY           63.44 to 80.16       0 to 168.096        east
logic                           80.16 to 187.792
pair table         R0           154.542 to 187.792   137.040 to 183.840  west
interface band                  187.792 to 207.792
=================  ===========  ===================  ==================  =========

The lane channel is 30 um wide and the interface band 20 um. Every macro has a 1 um keep-out, and no row piece beside a macro is shorter than 14 um, since shorter rows get no taps. The logic between the point memories and the pair table is 74.4 um wide, and 107.6 um wide below the pair table.

Pins
~~~~

Every signal pin is on the spine edge, which is the east edge in the slice's own frame. Pins step by 0.192 um and take M4 and M6 in turn, so each layer has a pin every 0.384 um, which is 8 M4 tracks or 6 M6 tracks. A position that would fall on an M6 strap at the edge is passed over, so each group is a little longer than its count times the step. Because MY mirrors about the Y axis, the pins keep their heights in the east slices.

======  ====  ================  ============================================================
Group   Pins  y (um)            Contents
======  ====  ================  ============================================================
sample  177   1.02 to 36.73     ``smp_req_valid``, ``smp_req``, ``smp_rsp``
clock   1     91.92             ``clk`` on M6, at mid-height
north   338   115.09 to 182.89  load, output, control, configuration, events, reset and scan
======  ====  ================  ============================================================

The sample pins sit at the south end, nearest the sample ports on the south edge of the unit. The load and output pins sit at the north end, nearest the window and solver ports on the north edge.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

The slice routes signals on M2 to M6 and its clock on M4 to M6. M7 and above are left to the top.

======  =====================================================  ==========
Layer   Grid                                                   Pitch (um)
======  =====================================================  ==========
M1, M2  rails along the rows, 0.018 um wide                    0.27
M5      vertical strap pairs, 0.12 um wide, 0.072 um apart     5.4
M6      horizontal strap pairs, 0.288 um wide, 0.096 um apart  10.8
======  =====================================================  ==========

The M6 straps are the slice's supply pins. The SRAMs bring their supplies out as horizontal M4 bars, which are tied to the M5 straps that cross them.

Layout results
~~~~~~~~~~~~~~

==========================  =========  =========  ========  =======  =======
Stage                       WNS (ps)   Hold (ps)  Overflow  Markers  Cells
==========================  =========  =========  ========  =======  =======
place                       +25.7      -20.9                         80,475
clock tree                  +26.3      +6.6                          86,648
global route                +21.3      +6.4       0                  88,718
detailed route              +32.3      +5.6       0         0        88,718
threshold-voltage recovery  +20.0      +5.6       0         0        88,718
==========================  =========  =========  ========  =======  =======

The figures are those of release 1.1 (clean rebuild of commit 95d5000). Setup is at the slow corner and hold at the fast corner, and the total negative slack is zero at every stage. The cell counts leave out the SRAMs, taps and fillers. After routing the cells and macros take 24,975 um2, 65% of the 38,207 um2 slice. Release 1.0 ended detailed routing at +36.5 ps and +4.3 ps with 105,904 cells and 69%, since its hold multiplexers and its clock were not gated. The SRAMs have a typical-corner timing model only, which the constraints derate by 10% either way, so every slack through an SRAM pin is an estimate.

Unit
----

Height
~~~~~~

The bands and the channel are whole rows, 30 rows of 0.27 um (8.1 um) each for the planned 8 um:

    height = 2 x 8.1 (bands) + 2 x 183.87 (slices) + 8.1 (channel) = 392.04 um

The slices are then snapped to the 0.048 um track grid, which moves them up to 36 nm off the row boundaries. As placed, the south band is 8.064 um, the channel between the north and south slices 8.130 um and the north band 8.106 um. The channel is within the specification's limit of 10 um.

The rows of each band stop one row short of the die edge, so each band has 29 rows of cells. A row on the edge would put its outer rail, the grid's vias on that rail and the ends of the M5 straps partly outside the outline, by up to 0.023 um, and the abstract would then block the edge pins from outside. The chip context check found that on the layouts of commit 45decf5 (RSU integration notes, section Chip context).

Width and spine
~~~~~~~~~~~~~~~

The width is the largest of three needs, rounded up to 0.432 um. The spine takes whatever width the slices leave.

=======================================================  ================================================  ==========
Need                                                     Derivation                                        Width (um)
=======================================================  ================================================  ==========
width over height of at least 1.0                        1.0 x 392.04                                      392.04
slices, 2 um channels to the spine, an 18 um spine       2 x 207.792 + 2 x 2 + 18                          437.584
spine logic at 66% over the rows that the slices leave   (2,605 / 0.66 + 4 x 207.792 x 183.87) / 392.04    399.89
=======================================================  ================================================  ==========

The spine's 15,253 cells take 2,605 um2 in the synthesis of the top. The slices and the least spine set the width at 437.584 um, which rounds up to 437.616 um. The spine is then 437.616 - 2 x 207.792 - 2 x 2 = 18.032 um wide, and the unit's width over height is 437.616 / 392.040 = 1.116, within 1.0 to 1.2.

The spine is sized by its vertical routing, not by its logic. With a least spine of 15 um the global route of the top left one overflowing edge beside a north slice, and detailed routing took several nets of the spine's north half about 360 um round for 54 um of distance, which broke the slew limit. At 18 um both went away (section Routing resources). A 15 um spine that also kept a 10 um lane over each north slice free of M7 straps again left one overflowing edge at global route, with -155.9 ps of setup. The spine therefore stays at 18 um (run record A third spine width, and the unit's port registers). The synthesized spine has about half of the plan's 30,000 cells. The strip of the spine and its two channels is 22.032 x 392.04 = 8,637 um2, while the spine logic needs only 3,947 um2 of rows at 66%. The placed top fills 31.8% of the strip, against the specification's starting utilization of 66%. This is a miss of the project's floorplan check, which lists it as open (RSU project checks, section Floorplan check), and not an item of the sign-off command. Over all top-level rows (spine, bands and channel, 15,941 um2) the placed cells and taps fill 22.1%.

Slice placement
~~~~~~~~~~~~~~~

============  ==========  ================  ===========
Instance      Position    Lower left (um)   Orientation
============  ==========  ================  ===========
``u_slice0``  south-west  0, 8.064          R0
``u_slice1``  north-west  0, 200.064        R0
``u_slice2``  north-east  229.824, 200.064  MY
``u_slice3``  south-east  229.824, 8.064    MY
============  ==========  ================  ===========

The spine runs from x = 209.792 um to 227.824 um over the full height, and its centre line is at x = 218.808 um. One database of the slice serves all four instances.

Pins
~~~~

The north and south pins step by 0.064 um and take M5 and M7 in turn, so each layer has a pin every 0.128 um, two M7 tracks. The APB pins on the west edge step by 0.064 um on M4 and M6. The pin positions are listed in the RSU integration notes, section Outline and pin map.

=====  ====  ===========================================================================================  ===================
Edge   Pins  Groups                                                                                       Span along the edge
=====  ====  ===========================================================================================  ===================
south  708   four sample sets of 177 pins, in slice order, centred on the spine                           45.3 um
north  465   169 window, reset and scan-in pins west of ``clk``, 295 solver and scan-out pins east of it  29.7 um
west   83    APB, in the channel between the west slices                                                  5.8 um
=====  ====  ===========================================================================================  ===================

708 x 0.064 um = 45.3 um. The M5 and M7 straps stop short of the north and south edges, so no position there is passed over. The APB group fits in the 8.130 um channel with 2.4 um to spare.

Routing resources
~~~~~~~~~~~~~~~~~

Over a slice the top has only M7, which is vertical, so top-level wires turn only in the spine, the channels and the bands. The vertical resources of each half of the spine are those of the spine and its two 2 um channels, 22.032 um across.

=====  ==========  ======  ===========  ===========
Layer  Pitch (um)  Tracks  Power share  Free tracks
=====  ==========  ======  ===========  ===========
M5     0.048       459     about 7%     about 427
M7     0.064       344     about 12%    about 303
=====  ==========  ======  ===========  ===========

The power shares come from one M5 strap pair, about 8 tracks, every 5.4 um, and two 0.544 um M7 straps, about 10 tracks each, every 10.8 um. About 730 vertical tracks are free in each half. The plan estimates about 400 signals through each half, which the pin counts bear out. The north slices' sample buses are 2 x 177 = 354 signals in the south half, and the south slices' load and output pins are 2 x 208 = 416 in the north half. The north slices' sample buses may also use M7 over a 10 um lane along the spine-side edge of each south slice (x = 197.792 to 207.792 um and 229.824 to 239.824 um, from the top of the south band at y = 8.06 um up to y = 191.97 um), which the power grid keeps free of M7 straps. Each lane gives 156 more M7 tracks.

In the south band the sample pins reach 11.7 um past the west side of the spine and its channels, and 11.6 um past the east side. About 182 pins on each side need a horizontal run in the band. The 8.064 um band has 168 M4 tracks and 126 M6 tracks, 294 in all, so each side uses about three fifths of them. In the north band the east group reaches 7.9 um past the spine and its channels, and the west group lies within them. The APB buses run about 210 um east along the north-south channel to the spine, 83 signals on its 296 horizontal tracks.

These are derived from the grid. With a 15 um spine, 630 free tracks proved too few in the north half, where the 416 load and output signals of the south slices meet the spine's own wiring: the global router left one wire across a slice edge, and the detailed router moved others through the bands and the channel. With 18 um the global route of the top has no overflow and its detailed route no markers (run record First whole sign-off of the top, and the 18 um spine).

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7 and its clock on M4 to M7. M8 and M9 carry only power.

======  ================================================================  ==========  ===============================================
Layer   Grid                                                              Pitch (um)  Where
======  ================================================================  ==========  ===============================================
M1, M2  rails, 0.018 um                                                   0.27        spine, bands, channel
M5      strap pairs as in the slice                                       5.4         spine, bands, channel
M6      strap pairs as in the slice                                       10.8        spine, bands, channel, not within 1 um of the
                                                                                      north and south edges
M6      one more strap pair in each band, from y = 5.9 um and                         south and north bands
        385.44 um
M7      vertical straps, 0.544 um, VDD at x = 5.508 um and VSS at         10.8        whole unit, except the sample lanes over the
        10.908 um                                                                     south slices
M8      horizontal mesh, 1.6 um, VSS at y = 5.4 um and VDD at 16.2 um     21.6        whole unit
M8      one more stripe of the north band's missing net, VSS at                       north band
        y = 390.04 um
M8      one more stripe of the south band's missing net, VDD at                       south band
        y = 1.7 um (release 1.1)
M9      vertical mesh, 1.6 um, VSS at x = 5.4 um and VDD at 16.2 um       21.6        whole unit
======  ================================================================  ==========  ===============================================

The M7 straps connect down to the slices' M6 supply pins. They are placed symmetrically about the spine centre line, VSS 2.7 um west of it and VDD 2.7 um east, so the nearest straps stand 2.64 um from the slices' pin edges, where their vias down to M6 would otherwise crowd the pins. M6 straps are kept out of 1 um strips along the north and south edges, because the pins there stand on M5 and M7 and a strap along the edge lay across every one of them. In the first routing that strap caused most of the 91 markers at the top. The sample lanes stop at the south band, where the buses turn to their pins, so the band's relay registers below the lanes are fed from straps overhead and not sideways on M5 and M6. The V6 arrays between M6 and M7 use a cut pitch of 0.078 um, because the default pitch breaks the cut spacing rule. The V8 arrays between M8 and M9 use 0.114 um, because the default pitch fails the GDS wire check.

The mesh leaves the south band with no M8 stripe of VDD, as it leaves the north band with none of VSS, so the grid script adds one stripe of the missing net along each band. In release 1.0 the south stripe was asked for at y = 2.0 um and was not in the layout, although the grid generator's report listed it. A sweep of stripe centres showed that the generator leaves out, without a message, a stripe within 2.0 um of an M8 stripe defined before it, which is twice the spacing of wide M8. The stripe at 2.0 um (1.2 to 2.8 um) was 1.8 um from the mesh's VSS stripe at 4.6 to 6.2 um. Release 1.1 centres it at 1.7 um, 2.1 um clear, and the layout holds it with 40 M7 and 20 M9 via arrays. The VDD M7 straps and M9 stripes then reach down to it, so the VDD supply pins of the abstract now start at y = 0.9 um instead of 15.4 um. On the 1.0 layout with the stripe added, the own IR check of the top read 1.069% on VDD and 1.146% on VSS, against 1.563% and 0.963% without it.

Layout results
~~~~~~~~~~~~~~

==========================  =========  ====================  ========  =======  ======
Stage                       WNS (ps)   Hold (ps)             Overflow  Markers  Cells
==========================  =========  ====================  ========  =======  ======
place                       +87.6      -259.6 (ideal clock)                     14,934
clock tree                  +31.9      -36.2                                    19,263
global route                +53.1      +2.3                  0                  24,802
detailed route              +62.5      +0.4                  0         0        24,802
repair after routing        +62.4      +10.0                 0         0        25,239
threshold-voltage recovery  +32.2      +10.0                 0         0        25,239
==========================  =========  ====================  ========  =======  ======

The figures are those of release 1.1 (clean rebuild of commit 95d5000). The cell counts are the top's standard cells, without the slices and taps. The repair after routing fixes slew, capacitance and fanout on the extracted wires and repairs hold, then routes the nets that it touched again. The recovery stage's layout is the final one. Release 1.0 ended its repair after routing at +64.0 ps and +10.2 ps with 25,480 cells. These slacks see each slice through its timing view, so they are estimates of the paths that cross into a slice. The flat figures in the section Boundary timing replace them there.

IR drop
~~~~~~~

The specification's limit of 3% static drop is shared between the levels, since their drops add. A slice keeps 1% (6.3 mV at the slow corner's 0.63 V) from its M6 pins to its cells and macros. The top keeps 2% (12.6 mV) from the unit's M9 feed points down to the slice pins and the spine's cells. The SRAM power for the analysis is taken as 2.0 mW for each 256x64 or 64x256 macro and 3.0 mW for each 256x128.

===================  =====  =========  ==========
Macro                Count  Each (mW)  Slice (mW)
===================  =====  =========  ==========
``fakeram_256x64``   8      2.0        16.0
``fakeram_256x128``  2      3.0        6.0
``fakeram7_64x256``  1      2.0        2.0
total                                  24.0
===================  =====  =========  ==========

The four slices draw 96 mW in their SRAMs by this estimate, about 152 mA at 0.63 V. On the testbench's workload each slice draws 102.20 mW in all and the unit 425.39 mW, at the typical corner that the sign-off's power analysis uses (sign-off runs of commit dea207f). The slice's own drop in its sign-off run is 0.506% on VSS and 0.498% on VDD, against its 1%. The top's, from the M9 supply pins down to the slice pins and the spine's cells, is 1.563% on VDD and 0.963% on VSS against its 2% in the project's own analysis of the same run, worst on VDD at a clock buffer of the south band below slice 3 (x = 251.7 um, y = 4.3 um) and on VSS at a leaf clock buffer in the channel beside slice 0 (RSU project checks, section IR drop of the top). The sign-off command's analysis of the top reads 4.335% on VDD and 4.517% on VSS, because it takes each slice's whole current at a single node of the slice's supply terminal, so its figure is that of one via stack. Both items are listed as a fault of the command. Each band has a second M6 strap pair for its dense cells near the spine.

Clocks
------

Core clock tree
~~~~~~~~~~~~~~~

``clk`` enters at the north edge on M7, at x = 218.832 um, one M7 track east of the spine's centre line. A root buffer 1 um below the pin drives a trunk of BUFx12f buffers down the centre line to the centre of the unit (y = 196.02 um), in four steps of about 49 um. Steps of no more than 50 um keep the trunk's slew under 30 ps at the slow corner. At the centre the trunk splits into a north and a south branch of two steps each, which end at the height of the slice clock pins (y = 99.98 um for the south slices and 291.98 um for the north slices). The pins stand on the slices' spine edges, about 11 um to either side of the centre line (x = 207.757 um and 229.859 um). Every path from the unit's pin to a slice clock pin is therefore about 300 um long, the north ones included, since they go by way of the centre. The spine's own leaf trees hang on the same two branches, and the tree builder balances them against the slices' insertion, which the slice timing views carry.

Clock gates stand in the RTL behind the wrapper ``rsu_clock_gate`` (316 in a slice and 47 in the spine in release 1.1), with ``scan_en`` on every test enable. At the top the trees behind the spine's gates are built first and the branch trees after them, because the tree builder, given the gates' output nets in the same call, left the spine's gated registers up to 170 ps after the slices' at SS. Built in that order, the branches are balanced with the time behind each gate (run record Clock gating and threshold-voltage recovery).

Inside a slice the clock pin is at mid-height on the spine edge, so the farthest sinks, at the west corners of the west banks, are about 208 um across and 92 um up or down, some 300 um of Manhattan distance. The slice's register tree has 479 clock buffers, 422 of them leaf buffers. In release 1.0 each SRAM clock pin had a BUFx12f leaf buffer of its own, driven from the net above the register leaf buffer nearest the SRAM. In release 1.1 the SRAM's clock gate (sized to ICGx5) takes that buffer's place one level higher, because the gate is about 50 ps slower than a leaf buffer at SS. The SRAM clock pin takes 25 fF, as much as 50 flip-flops. Hung on a register leaf, it was clocked about 25 ps late and slowed the edges of its neighbours, and the first routing read 91.3 ps of skew at the slow corner.

Until the tree is built, the top places with the slice clock pins set 320 ps early, the planned insertion inside a slice, so that a spine register and the slice register it feeds are timed on nearly the same edge, as they will be once the tree balances them.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The budgets are at the slow corner and are measured flat, from the unit's ``clk`` pin to every flip-flop and SRAM. The flat figures include about 5 ps of the driving cell that the constraints place on the clock port, and none of the SRAMs' internal clock paths.

============================================  ===============  ==========================================
Segment                                       Budget (ps)      Measured at SS (ps)
============================================  ===============  ==========================================
unit pin to a slice clock pin                 220              not measured alone, about 160
slice clock pin to its flip-flops and SRAMs   320              162.0 to 216.3 (slice alone)
insertion, every flip-flop and SRAM           540 planned      331.3 to 364.2
specification's limit                         650
skew                                          80 target        32.9
specification's limit on skew                 120
============================================  ===============  ==========================================

The first segment is the difference between the mean flat arrival in a slice (345.7 to 347.9 ps) and the slice's own clock arrival of 185.9 ps in its sign-off run, which is taken with a driving cell on the slice's clock port, so it is only an estimate. The slice-alone range comes from the slice's final stage report, with the early derate on the least and the late derate on the most. The spine's registers are balanced to the mean arrival of the slices' registers, so even a spine register next to the clock pin sees at least 331 ps of insertion. This keeps the two flip-flops of every slice pin on nearly the same edge.

=========  ======  ==========  ===========  ==========  =========
Group      Sinks   Least (ps)  Mean (ps)    Most (ps)   Skew (ps)
=========  ======  ==========  ===========  ==========  =========
spine      5,735   331.3       346.8        357.3       25.9
u_slice0   20,687  337.7       345.9        362.2       24.5
u_slice1   20,687  339.7       347.9        364.2       24.5
u_slice2   20,687  339.4       347.7        364.0       24.5
u_slice3   20,687  337.5       345.7        362.0       24.5
all        88,483  331.3       346.8        364.2       32.9
=========  ======  ==========  ===========  ==========  =========

At the fast corner the insertion is 218.8 to 245.2 ps and the skew 26.4 ps. At the slow corner the unit keeps 285.8 ps of the insertion limit and 87.1 ps of the skew limit. These figures come from the flat timing check of the run at commit dea207f. A slice group holds its 20,676 flip-flops and 11 SRAMs.

APB clock
~~~~~~~~~

``pclk`` enters on the west edge at y = 193.356 um, in the channel between the west slices, and runs east along the channel to the APB slave in the spine, where it has a small tree of its own. It has no insertion limit. The top's own timing after routing gives it 86.4 to 101.7 ps of insertion and 15.3 ps of skew at the slow corner. This tree is not part of the flat check. Its only paths to ``clk`` cross through synchronizers or through holding registers that stay stable while the handshake crosses, and those paths are bounded to one ``clk`` period.

Boundary timing
---------------

Every slice pin has a flip-flop on both sides with no logic between. The slice's constraints give the outside of each pin 400 ps of the 909 ps period, for the spine flip-flop's clock to output, the wire across the channel and the skew between spine and slice. That leaves the slice 909 - 400 - 30 = 479 ps after the setup uncertainty. The minimum delays are set to -25 ps, so the boundary flip-flops keep a 25 ps hold margin inside the slice. The slice's timing views are written one corner at a time from constraints without driving cells, since the driver's delay would otherwise enter every arc of the view and hide about 25 ps of hold at the top. For the same reason the top's hold repair adds 25 ps of hold uncertainty on the clock pins of the boundary flip-flops alone, so that the spine's own scan hops are not padded as well.

Flat timing of both levels, with both levels' extracted parasitics, gives these results in functional mode (flat timing check of the run at commit dea207f).

========================================  ==========  ==========
Check                                     SS (ps)     FF (ps)
========================================  ==========  ==========
worst setup slack of the unit             +36.5       +218.4
worst hold slack of the unit              +21.1       +7.3
setup through slice input pins            +345.9      +615.8
setup through slice output pins           +507.0      +699.5
hold through slice input pins             +184.9      +83.0
hold through slice output pins            +104.8      +40.6
least margin on a slice's 400 ps budgets  +117.8      +265.5
least margin on a slice's -25 ps budgets  +33.7       +34.5
========================================  ==========  ==========

The worst setup path lies in the reciprocal of a slice's point unit, and the worst hold path runs from the warp's multiplier to the residual unit of a slice. The budget margins are positive in all four slices. The least at SS are at ``u_slice3/out_ready`` (400 ps) and ``u_slice1/smp_req[8]`` (-25 ps).

The placer pulls a spine register that serves all four slices, or that also steers spine logic, towards the middle of the spine, away from the slice pin. The top's placement therefore puts every spine register that takes a slice output at D, directly or through buffers, beside the slice pin, and removes those buffers. A spine register that alone drives a slice input is moved beside the pin only when it lies more than 100 um away, which in the layouts of commit 4583534 (and of the rebuild at dea207f) applied to four registers. Moving all 1,572 such registers crowded the slice edges until detailed routing no longer converged.

In shift mode the scan pins run straight between the unit's scan ports and the slices, with no spine register between. A shift cycle is 10 ns, so the slice gives its scan pins 4,500 ps of it as their budget on either side, and their margins are positive (the least is +80.7 ps, the minimum-delay check of ``u_slice1/scan_in[7]`` at FF).

Reset distribution
------------------

``rst_n`` enters on the north edge next to ``clk`` (x = 218.748 um, M5). Two synchronizer stages and one trunk register in the spine are followed by one register for each branch. A slice's branch register is its pin register in the spine, and the slice's own pin register is the last stage of the branch. The spine's branches have one more register to match, so every flip-flop of the unit sees the reset on the same edge. Each hop is a registered path with a full cycle, so the reset net needs no special timing.

``presetn`` enters with the APB pins on the west edge and resets the ``pclk`` side of the APB slave directly. It reaches the ``clk`` half of the handshake through a two-stage synchronizer in the spine.

Scan
----

Each slice has eight chains between its own scan pins, so no chain crosses a partition. The spine has three chains in ``clk`` and one in ``pclk``, so no chain crosses a clock domain. The scan flip-flops are swapped in after the floorplan and stitched by location after a first global placement. A chain follows a serpentine over horizontal bands, 10.8 um tall in a slice and 20 um at the top, and the chains of a level are cut to equal length. The first stage of every synchronizer is kept next to its second stage in the chain, so the first stage drives only the second and a chain never ends on a first stage. The top has four such pairs.

The chain lengths are listed in the RSU integration notes, section Scan. The placement of the top built a ``scan_en`` tree of 250 buffers with a largest fanout of 46.

Spare cells
-----------

From release 1.2 both levels carry islands of spare cells, so that a later change of function can be made in metal. An island holds two scan flip-flops (SDFHx1), a clock gate (ICGx1), two NAND2, two NOR2, two inverters, a buffer, two hold buffers (HB1xp67), an AOI22, an OAI22, an AO22, an XOR2 and one tie-low and one tie-high cell, all LVT. The kit has no MUX2, so a multiplexer is built from the AO22 and an inverter. Every input is tied to the island's tie-low cell and every output is open. The cells are named ``spare_<island>_<cell>``, and the logic cells and the tie net are dont_touch. The flip-flops are not, because the tree builder stops on a dont_touch flip-flop.

The islands are placed by ``flow/rsu_slice/spares.tcl`` and ``flow/rsu/spares.tcl`` in a stage of their own, after global placement and the scan stitching, so that the chains never meet a spare, and before the tree stage, which at the top hands the tree builder only clock-gate outputs that have loads. In the slice there is one island at the free point nearest the centre of each tile of about 30 x 30 um that is at least a quarter free of macros and halos. At the top there is one island every 30 um along the spine strip and three in each port band, one at the middle of each third of the band's registers. At both levels islands are then added at the register farthest from every island until each register lies within 25 um of one (``spare_reach``). The spares are legalized with the rest of the placement and then fixed, and no later repair sizes, swaps or removes them.

=====  =======  =====  ==========  =======================  =================
Level  Islands  Cells  Area (um2)  Leakage, TT and SS (uW)  Farthest register
=====  =======  =====  ==========  =======================  =================
slice  41       738    94.45       0.89, 8.60               24.53 um
top    23       414    52.98       0.50, 4.82               19.76 um
=====  =======  =====  ==========  =======================  =================

The figures are from ``make spare-report-slice`` and ``make spare-report-top`` on the final layouts of commit e1c56b8. The leakage is the kit's state-averaged figure, which is above that of tied-low cells.

Threshold voltage
-----------------

SLVT cells are held under 28% of the cells at each level, and LVT is unrestricted.

=====  ===============  ===============  =============  =====
Level  After synthesis  After placement  After routing  Limit
=====  ===============  ===============  =============  =====
slice  8.7%             4.9%             8.3%           28%
top    3.1%             1.9%             4.2%           28%
=====  ===============  ===============  =============  =====

SRAM input hold
---------------

The kit's SRAMs need 50 ps of hold on their inputs at every corner. A flip-flop next to the macro gives about 31 to 37 ps at the fast corner, so every input misses by about 25 ps once the hold uncertainty is counted. Five delay cells an input are budgeted.

===================  =====  ===========  ======
Macro                Count  Inputs each  Inputs
===================  =====  ===========  ======
``fakeram_256x64``   8      8 + 64 + 2   592
``fakeram_256x128``  2      8 + 128 + 2  276
``fakeram7_64x256``  1      6 + 256 + 2  264
total                                    1,132
===================  =====  ===========  ======

The inputs are address, write data, and the chip and write enables. 1,132 x 5 = 5,660, about 5,700 delay cells a slice. The bank inputs take most of them, and they are placed in the lane channel. The floorplan script checks that they fit there. At 0.0729 um2 a cell and 62% utilization, 5 x 600 cells spread over the 168 um height take 2.1 um of the 30 um channel. The script's count of 600 includes the eight bank clock pins, which get no delay cells.

The slice run inserted 2,836 hold buffers in all (18 at placement, 2,164 with the clock tree and 654 after global routing), for every kind of endpoint, well under the budget. The worst hold path after routing ends on a bank address pin with +5.0 ps at the fast corner. The SRAM hold time comes from the typical-only model, so this margin is an estimate.

Sources of the figures
----------------------

==========================================================  =====================================================================
Figure                                                      Source
==========================================================  =====================================================================
row height, slice rows, bands, channels, least spine,       settings of the floorplan scripts
pin steps, grid pitches, keep-outs
slice 207.792 x 183.870 um, unit 437.616 x 392.040 um,      floorplan logs of commit 4583534, and the die areas and component
spine 18.032 um, macro and slice positions                  positions of its floorplan and final DEF files, rebuilt identically
                                                            at dea207f
pin positions and spans                                     final DEF files of 4583534 (identical at dea207f) and the unit's pin
                                                            map
supply stripe positions                                     final DEF files of 4583534, identical at dea207f
cells, utilization, slack, overflow, markers, SLVT share,   reports and logs of 4583534, which the rebuild at dea207f repeated
hold buffers, clock buffers, slice-alone insertion,         with the same figures
scan_en tree, ``pclk`` insertion
spine strip utilization 31.8%, top rows 22.1%               floorplan check of the run at dea207f and placement report of
                                                            4583534
insertion, skew, boundary slack, budget margins             flat timing check of the run at dea207f
unit pin to slice clock pin                                 derived from the flat figures and the slice's sign-off run, an
                                                            estimate
slack through SRAM pins                                     estimate, the SRAMs have a typical-corner model only
top slack across the slice pins                             estimate, the top sees the slices through their timing views
routing tracks and power shares                             derived here from the grid settings
about 400 signals through each half of the spine            plan estimate, checked against the pin counts
SRAM power                                                  plan estimate
power and IR drop                                           sign-off runs of both levels at dea207f, and that run's own IR check
                                                            of the top (``make ir-top``)
hold cells for the SRAM inputs                              plan estimate and the floorplan script's check
==========================================================  =====================================================================

In the whole sign-off run at commit dea207f the slice passed (SIGNOFF PASS, 28 checks), and the slice is signed off. The top ended SIGNOFF OPEN with 28 checks passed. Its only open check is the static IR drop, whose two items are listed as a fault of the sign-off command, because the command takes each slice's whole current at a single node (section IR drop). The unit is therefore not signed off. The spine's utilization is a miss of the project's floorplan check and not of the sign-off (section Width and spine). The sign-off's DRC and LVS checks passed at both levels. The DRC deck ran on a sample of windows, 80 of the slice's 399 and 352 of its 1,760 at the top, and its markers lie only in rule classes that stock blocks break as well (RSU integration notes, section Design rules). The kit has no LVS deck, so LVS traced the metal and vias of the GDS to the cells' pins and extracted no device.
