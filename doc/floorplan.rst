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

The figures below are those of the floorplan scripts and of the first runs through them. The section Status of the figures says which are settings, which come from runs and which are estimates of the plan, and what has not been run yet.

Slice
-----

Height
~~~~~~

Each slice holds two macro columns of four 256x64 banks, 42 um each, and one column of two 256x128 point memories, 84 um each. Every column is 4 x 42 = 2 x 84 = 168 um tall. The slice is 652 rows of 0.27 um, 176.04 um, which leaves 8.04 um of rows above the columns. A slice only 172 um tall left row pieces too short to take taps. The columns stand on the south edge, so all of the spare height lies along the north edge, beside the pair table.

Width
~~~~~

The width is set by the starting utilization of 62% over cells and macros, and rounded up to 0.432 um, which both the placement sites and the M5 tracks divide:

    width = (cell area + macro area) / (0.62 x 176.04 um)

===================  =====  ============  ==========
Macro                Count  Size (um)     Area (um2)
===================  =====  ============  ==========
``fakeram_256x64``   8      16.72 x 42.0  5,617.9
``fakeram_256x128``  2      16.72 x 84.0  2,809.0
``fakeram7_64x256``  1      33.25 x 46.8  1,556.1
total                11                   9,983.0
===================  =====  ============  ==========

===================================  =======  ===============  ============
Netlist                              Cells    Cell area        Slice width
===================================  =======  ===============  ============
plan estimate                        68,000   about 9,400 um2  about 178 um
first floorplan run                  63,125   9,204 um2        175.824 um
complete slice RTL, first synthesis  146,055  20,598 um2       280.368 um
===================================  =======  ===============  ============

For the first floorplan run, (9,204 + 9,983) / (0.62 x 176.04) = 175.80 um, which rounds up to 175.824 um. The unit below is built on that width. The complete slice RTL gives a width that the unit cannot take, as the section Status of the figures shows.

Macros
~~~~~~

The macros follow the data flow from west to east. The banks face a shared lane channel that holds the FP32 lanes, the forwarding logic and most of the SRAM hold cells. The point memories sit back to back with the east banks and face the logic. The pair table is at the north edge, facing west into the warp logic. The interface band along the spine edge holds the slice's pin registers. Positions are in the slice's own frame, with W the slice width.

=================  ===========  ===================  ==================  =========
Object             Orientation  x (um)               y (um)              Pins face
=================  ===========  ===================  ==================  =========
west banks, 4      MY           0 to 16.72           0 to 168            east
lane channel                    16.72 to 46.72
east banks, 4      R0           46.72 to 63.44       0 to 168            west
point memories, 2  MY           63.44 to 80.16       0 to 168            east
logic                           80.16 to W - 20
pair table         R0           W - 53.25 to W - 20  129.216 to 176.016  west
interface band                  W - 20 to W
=================  ===========  ===================  ==================  =========

The lane channel is 30 um wide and the interface band 20 um. Every macro has a 1 um keep-out, and no row piece beside a macro is shorter than 14 um, since shorter rows get no taps. At a width of 175.824 um the logic between the point memories and the pair table is 42.4 um wide, and 75.7 um wide below the pair table.

Pins
~~~~

Every signal pin is on the spine edge, which is the east edge in the slice's own frame. Pins step by 0.192 um and take M4 and M6 in turn, so each layer has a pin every 0.384 um, which is 8 M4 tracks or 6 M6 tracks. A position that would fall on an M6 strap at the edge is passed over, so each group is a little longer than its count times the step. Because MY mirrors about the Y axis, the pins keep their heights in the east slices.

======  ====  ================  ============================================================
Group   Pins  y (um)            Contents
======  ====  ================  ============================================================
sample  177   1.02 to 36.73     ``smp_req_valid``, ``smp_req``, ``smp_rsp``
clock   1     88.016            ``clk`` on M6, at mid-height
north   336   107.66 to 175.02  load, output, control, configuration, events, reset and scan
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

Unit
----

Height
~~~~~~

The bands and the channel are whole rows, 30 rows of 0.27 um (8.1 um) each for the planned 8 um:

    height = 2 x 8.1 (bands) + 2 x 176.04 (slices) + 8.1 (channel) = 376.38 um

The slices are then snapped to the 0.048 um track grid, which moves them 36 to 48 nm off the row boundaries. As placed, the south band is 8.064 um, the channel between the north and south slices 8.088 um and the north band 8.148 um. The channel is within the specification's limit of 10 um.

Width and spine
~~~~~~~~~~~~~~~

The width is the largest of three needs, rounded up to 0.432 um. The spine takes whatever width the slices leave.

=======================================================  ==============================================  ==========
Need                                                     Derivation                                      Width (um)
=======================================================  ==============================================  ==========
width over height of at least 1.0                        1.0 x 376.38                                    376.38
slices, 2 um slice to spine on each side, a 15 um spine  2 x 175.824 + 2 x 2 + 15                        370.648
spine logic at 66% over the rows that the slices leave   (2,592 / 0.66 + 4 x 175.824 x 176.04) / 376.38  339.38
=======================================================  ==============================================  ==========

The spine cells take 2,592 um2 in the first synthesis of the top. The aspect floor sets the width at 376.38 um, which rounds up to 376.704 um. The spine is then 376.704 - 2 x 175.824 - 2 x 2 = 21.056 um wide, 6 um more than the plan's least spine of 15 um, and the unit's width over height is 1.001, within 1.0 to 1.2. Because the aspect floor and not the spine logic sets the width, the top-level rows are only lightly filled. The first placement of the top put 3,496 um2 of spine cells and taps in 15,725 um2 of rows, 22.2%, against a starting utilization of 66%.

Slice placement
~~~~~~~~~~~~~~~

============  ==========  ===============  ===========
Instance      Position    Lower left (um)  Orientation
============  ==========  ===============  ===========
``u_slice0``  south-west  0, 8.064         R0
``u_slice1``  north-west  0, 192.192       R0
``u_slice2``  north-east  200.88, 192.192  MY
``u_slice3``  south-east  200.88, 8.064    MY
============  ==========  ===============  ===========

The spine runs from x = 177.824 um to 198.880 um over the full height, and its centre line is at x = 188.352 um. One database of the slice serves all four instances.

Pins
~~~~

The north and south pins step by 0.064 um and take M5 and M7 in turn, so each layer has a pin every 0.128 um, two M7 tracks. The APB pins on the west edge step by 0.064 um on M4 and M6. The pin positions are listed in the RSU integration notes, section Outline and pin map.

=====  ====  ===========================================================================================  ===================
Edge   Pins  Groups                                                                                       Span along the edge
=====  ====  ===========================================================================================  ===================
south  708   four sample sets of 177 pins, in slice order, centred on the spine                           47.6 um
north  465   169 window, reset and scan-in pins west of ``clk``, 295 solver and scan-out pins east of it  31.2 um
west   83    APB, in the channel between the west slices                                                  5.8 um
=====  ====  ===========================================================================================  ===================

708 x 0.064 um = 45.3 um, and the positions passed over at supply wires stretch it to 47.6 um. The APB group fits in the 8.088 um channel with 2.3 um to spare.

Routing resources
~~~~~~~~~~~~~~~~~

Over a slice the top has only M7, which is vertical, so top-level wires turn only in the spine, the channels and the bands. The vertical resources of each half of the spine are those of the spine and its two 2 um channels, 25.056 um across.

=====  ==========  ======  ===========  ===========
Layer  Pitch (um)  Tracks  Power share  Free tracks
=====  ==========  ======  ===========  ===========
M5     0.048       522     about 7%     about 485
M7     0.064       391     about 12%    about 345
=====  ==========  ======  ===========  ===========

The power shares come from one M5 strap pair, about 8 tracks, every 5.4 um, and two 0.544 um M7 straps, about 10 tracks each, every 10.8 um. About 830 vertical tracks are free in each half. The plan estimates about 400 signals through each half: the north slices' sample buses in the south half, and the south slices' load and output buses in the north half. That is under half of the tracks, and leaves the rest to the spine's own logic. The north slices' sample buses may also use M7 over a 10 um lane along the spine-side edge of each south slice (x = 165.824 to 175.824 um and 200.880 to 210.880 um), which the power grid keeps free of M7 straps. Each lane gives 156 more M7 tracks.

In the south band the sample pins reach 10.1 um past the west side of the spine and its channels, and 12.4 um past the east side. At 0.064 um a pin, about 158 pins on the west and 195 on the east need a horizontal run in the band. The 8.064 um band has 168 M4 tracks and 126 M6 tracks, 294 in all, so the east side, the fuller one, uses about two thirds of them. In the north band the east group reaches 7.4 um past the spine, about 115 pins on 296 tracks. The APB buses run 176 um east along the north-south channel to the spine, 83 signals on its 294 horizontal tracks.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7 and its clock on M4 to M7. M8 and M9 carry only power.

======  ==========================================================  ==========  ===================================
Layer   Grid                                                        Pitch (um)  Where
======  ==========================================================  ==========  ===================================
M1, M2  rails, 0.018 um                                             0.27        spine, bands, channel
M5      strap pairs as in the slice                                 5.4         spine, bands, channel
M6      strap pairs as in the slice                                 10.8        spine, bands, channel
M7      vertical straps, 0.544 um, VSS at 2.7 um and VDD at 8.1 um  10.8        whole unit, except the sample lanes
M8      horizontal mesh, 1.6 um                                     21.6        whole unit
M9      vertical mesh, 1.6 um, VSS at 5.4 um and VDD at 16.2 um     21.6        whole unit
======  ==========================================================  ==========  ===================================

The M7 straps connect down to the slices' M6 supply pins. The V6 arrays between M6 and M7 use a cut pitch of 0.078 um, because the default pitch breaks the cut spacing rule. The V8 arrays between M8 and M9 use 0.114 um, because the default pitch fails the GDS wire check.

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

The four slices draw 96 mW in their SRAMs, about 152 mA at 0.63 V. The logic power will come from the activity of the testbench's workload run, which has not been taken yet.

Clocks
------

Core clock tree
~~~~~~~~~~~~~~~

``clk`` enters at the north edge on M7, at x = 188.368 um on the spine's centre line. A top-level trunk runs down the spine to the centre of the unit (y = 188.19 um) and splits north and south to the slice clock pins, which are at mid-height on each slice's spine edge (y = 96.080 um in the south slices, 280.208 um in the north slices). From the split each branch runs about 92 um along the spine and 12.5 um across the 2 um channel and into the pin. Every path from the unit's pin to a slice clock pin is therefore about 293 um long, the north ones included, since they go by way of the centre. The spine's own leaf trees branch from the same trunk.

Inside a slice the clock pin is at mid-height on the spine edge, so the farthest sinks, at the west corners of the west banks, are about 176 um across and 88 um up or down, some 264 um of Manhattan distance. The SRAM clock pins hang on the register tree. Clocking the SRAMs early is allowed only within the flat skew limit.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The budgets are at the slow corner and are measured flat, from the unit's ``clk`` pin to every flip-flop and macro.

============================================  ===========  ================
Segment                                       Budget (ps)  Measured
============================================  ===========  ================
unit pin to a slice clock pin                 220          not yet measured
slice clock pin to its flip-flops and macros  320          not yet measured
planned insertion                             540          not yet measured
specification's limit                         650
skew, target                                  80           not yet measured
skew, specification's limit                   120
============================================  ===========  ================

The plan leaves 110 ps of the insertion limit as margin. The spine's registers are balanced to the mean arrival of the slices' registers, so a spine register near the clock pin is delayed on purpose by several hundred picoseconds. This keeps the two flip-flops of every slice pin on nearly the same edge. Until the tree is built, the top places with the slice clock pins set 320 ps early, so that a spine register and the slice register it feeds are timed on the same edge, as they will be once the tree balances them.

APB clock
~~~~~~~~~

``pclk`` enters on the west edge at y = 185.484 um, in the channel between the west slices, and runs east along the channel to the APB slave in the spine, where it has a small tree of its own. It has no insertion limit. Its only paths to ``clk`` cross through synchronizers or through holding registers that stay stable while the handshake crosses, and those paths are bounded to one ``clk`` period.

Boundary timing
---------------

Every slice pin has a flip-flop on both sides with no logic between. The slice's constraints give the outside of each pin 400 ps of the 909 ps period, for the spine flip-flop's clock to output, the wire across the channel and the skew between spine and slice. That leaves the slice 909 - 400 - 30 = 479 ps after the setup uncertainty. The minimum delays are set to -25 ps, so the boundary flip-flops keep a 25 ps hold margin inside the slice, because flat timing read 4 to 6 ps worse than the slice alone. The slice's timing views are written one corner at a time from constraints without driving cells, since the driver's delay would otherwise enter every arc of the view and hide about 25 ps of hold at the top.

Reset distribution
------------------

``rst_n`` enters on the north edge next to ``clk`` (x = 188.268 um). Two synchronizer stages and one trunk register in the spine are followed by one register for each branch. A slice's branch register is its pin register in the spine, and the slice's own pin register is the last stage of the branch. The spine's branches have one more register to match, so every flip-flop of the unit sees the reset on the same edge. Each hop is a registered path with a full cycle, so the reset net needs no special timing.

``presetn`` enters with the APB pins on the west edge and resets the ``pclk`` side of the APB slave directly. It reaches the ``clk`` half of the handshake through a two-stage synchronizer in the spine.

Scan
----

Each slice has eight chains between its own scan pins, so no chain crosses a partition. The spine has three chains in ``clk`` and one in ``pclk``, so no chain crosses a clock domain. The scan flip-flops are swapped in after the floorplan and stitched by location after a first global placement. A chain follows a serpentine over horizontal bands, 10.8 um tall in a slice and 20 um at the top, and the chains of a level are cut to equal length. The first stage of every synchronizer is kept next to its second stage in the chain, so the first stage drives only the second and a chain never ends on a first stage.

The chain lengths are listed in the RSU integration notes, section Scan. The first placement of the top built a ``scan_en`` tree of 840 buffers with a largest fanout of 64.

Threshold voltage
-----------------

SLVT cells are held under 28% of the cells at each level, and LVT is unrestricted.

=====  ===============  ===============  =====
Level  After synthesis  After placement  Limit
=====  ===============  ===============  =====
slice  6.6%             15.2%            28%
top    0.7%             5.6%             28%
=====  ===============  ===============  =====

The slice figures are those of the complete slice RTL, and the top figures those of the first top run.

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

The inputs are address, write data, and the chip and write enables. 1,132 x 5 = 5,660, about 5,700 delay cells a slice. The bank inputs take most of them, and they are placed in the lane channel. The floorplan script checks that they fit there. At 0.0729 um2 a cell and 62% utilization, 5 x 600 cells spread over the 168 um height take 2.1 um of the 30 um channel. The script's count of 600 includes the eight bank clock pins, which get no delay cells. The 2,700 cells of the point memories and the pair table go into the logic beside them.

Status of the figures
---------------------

=================================================  =========================================================================
Figure                                             Source
=================================================  =========================================================================
slice height, bands, channel, slice to spine gap   settings of the floorplan scripts
slice width 175.824 um, unit 376.704 x 376.380 um  floorplan runs on a slice netlist that came before the complete slice RTL
spine 21.056 um, slice positions                   same floorplan run of the top
pin spans                                          same floorplan runs
routing tracks, power shares                       derived here from the grid settings, not from a global route
about 400 signals through each half of the spine   plan estimate
SRAM power                                         plan estimate
clock insertion and skew                           budgets only, no clock tree has been built
IR drop                                            budgets only, not yet analysed
scan_en tree, SLVT share                           placement runs named above
hold cells                                         plan estimate and the floorplan script's check
=================================================  =========================================================================

No level has been routed, so no figure here rests on extracted parasitics.

The first synthesis of the complete slice RTL gave 146,055 cells and 20,598 um2, more than twice the plan's 68,000 cells. At 62% that makes the slice 280.368 um wide. The unit would then be 2 x 280.368 + 2 x 2 + 15 = 579.7 um wide and 376.38 um tall, a width over height of 1.54, and the floorplan script of the top stops on it. With the slice height kept at 176.04 um, a width over height of 1.2 allows a unit 451.7 um wide and so slices of at most 216.3 um, which hold 216.3 x 0.62 x 176.04 - 9,983 = 13,600 um2 of cells, about two thirds of the measured area. Keeping the measured area instead needs slices at least 200.6 um tall, which gives a unit of about 511 x 426 um. Either way the outline above will change, and it is not yet fixed.
