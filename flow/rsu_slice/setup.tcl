source flow/common/session.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

set block_name rsu_slice
set sdc constraints/rsu_slice.sdc

# floorplan
# 681 rows (183.87 um), taller than the macro columns need, so that the unit stays within its aspect
# ratio at the synthesized slice area
set slice_height [expr {681 * $row_height}]
set start_utilization 0.62
set macro_halo 1.0
# Each SRAM's M4 supply bars run along its top and bottom edges, so stacked macros that abut put VDD
# and VSS 48 nm apart across the joint. Two M4 pitches between them clear the spacing rule.
set macro_stack_gap 0.096
set tap_distance 25
# lanes, forwarding and SRAM hold buffers
set lane_channel 30.0
set interface_band 20.0
set least_row_piece 14.0

# pins
set pin_pitch 0.192
set pin_layers {M4 M6}

# power grid
set strap_width_m5 0.12
set strap_spacing_m5 0.072
set strap_pitch_m5 5.4
set strap_offset_m5 1.2
set strap_pitch_m6 10.8

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.6
set setup_margin 10

# spare cells: every register within this distance of an island
set spare_reach 25.0
