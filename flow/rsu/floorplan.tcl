source flow/rsu/setup.tcl

read_top_corners
read_top_physical
read_verilog $out/1_synth.v
link_design $block_name
read_top_constraints

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# sizes
set slice_master [[ord::get_db] findMaster rsu_slice]
set slice_width [expr {[$slice_master getWidth] / double($micron)}]
set slice_height [expr {[$slice_master getHeight] / double($micron)}]
set spine_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set spine_cell_area [expr {$spine_cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  }
}

# Bands and channels are whole rows, so the slices sit on row boundaries.
proc whole_rows {length} {
  global row_height
  expr {$row_height * ceil($length / $row_height - 1e-6)}
}
set band [whole_rows $port_band]
set channel [whole_rows $north_south_channel]
set die_height [expr {2 * $band + 2 * $slice_height + $channel}]

# The width is release 1.0's, which the chip has placed with its pins. It must still cover the
# largest of three needs: the least aspect ratio, the least spine, and the starting utilization of
# spine logic over all that the slices leave, rounded up to 0.432 um, which both the placement
# sites and the M5 tracks divide.
set width_for_aspect [expr {$least_aspect * $die_height}]
set width_for_spine [expr {2 * $slice_width + 2 * $spine_channel + $least_spine}]
set width_for_logic [expr {($spine_cell_area / $start_utilization + 4 * $slice_width * $slice_height) / $die_height}]
set width_needed [expr {max($width_for_aspect, $width_for_spine, $width_for_logic)}]
set width_needed [expr {0.432 * ceil($width_needed / 0.432 - 1e-6)}]
set die_width 437.616
if {$width_needed > $die_width + 1e-6} {
  error [format "floorplan: the unit needs %.3f um of width, above the outline's %.3f um" $width_needed $die_width]
}
set aspect [expr {$die_width / $die_height}]
if {$aspect > $most_aspect} {
  error [format "floorplan: width over height is %.3f, above %.1f" $aspect $most_aspect]
}
set spine_west [expr {$slice_width + $spine_channel}]
set spine_east [expr {$die_width - $slice_width - $spine_channel}]
set spine_centre [expr {$die_width / 2}]
puts [format "die %.3f x %.3f um, aspect %.3f, spine %.3f um, spine cells %.0f um2" \
  $die_width $die_height $aspect [expr {$spine_east - $spine_west}] $spine_cell_area]

# The rows stop one row short of the north and south edges. A rail on the die edge, and the grid's
# vias on it, would stand outside the outline, and the abstract's blockage would then cover the
# edge pins from outside.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl
set_top_layers

# slices
# West slices are upright and east slices mirrored about the Y axis, so every slice pin faces the
# spine. place_macro moves each onto the track grid, which keeps the mirrored copies on track too.
set south_y $band
set north_y [expr {$band + $slice_height + $channel}]
set east_x [expr {$die_width - $slice_width}]
set slice_places [dict create \
  u_slice0 [list 0 $south_y R0] \
  u_slice1 [list 0 $north_y R0] \
  u_slice2 [list $east_x $north_y MY] \
  u_slice3 [list $east_x $south_y MY]]
foreach inst [slice_instances] {
  set name [$inst getName]
  if {![dict exists $slice_places $name]} {
    error "floorplan: no place for slice instance $name"
  }
  lassign [dict get $slice_places $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s at %.3f %.3f %s" $name [expr {[$box xMin] / double($micron)}] \
    [expr {[$box yMin] / double($micron)}] [$inst getOrient]]
}

# rows and taps around the slices
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

source flow/rsu/pdn.tcl

# north pins
# The clock enters at the centre of the spine. Window and scan inputs run west from it, solver and
# scan outputs east, so each stream's port registers sit in the band on its own side of the spine.
set west_ports [list rst_n win_ready win_valid win_last]
lappend west_ports {*}[bus_ports win_data] scan_en {*}[bus_ports scan_in]
set east_ports [list sol_ready sol_valid sol_last]
lappend east_ports {*}[bus_ports sol_data] {*}[bus_ports scan_out]
place_edge_pins north clk $spine_centre $edge_pin_step M7
place_edge_pins north $west_ports [expr {$spine_centre - $edge_pin_step}] -$edge_pin_step $edge_pin_layers
place_edge_pins north $east_ports [expr {$spine_centre + $edge_pin_step}] $edge_pin_step $edge_pin_layers

# south pins, in slice order west to east, centred on the spine
set sample_ports {}
foreach slice {0 1 2 3} {
  lappend sample_ports smp${slice}_req_valid {*}[bus_ports smp${slice}_req] {*}[bus_ports smp${slice}_rsp]
}
set sample_span [expr {[llength $sample_ports] * $edge_pin_step}]
place_edge_pins south $sample_ports [expr {$spine_centre - $sample_span / 2}] $edge_pin_step $edge_pin_layers

# apb pins on the west edge, in the channel between the west slices
set apb_ports [list pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr]
foreach bus {apb_paddr apb_pwdata apb_prdata} {
  lappend apb_ports {*}[bus_ports $bus]
}
set channel_bottom [expr {[[[$block findInst u_slice0] getBBox] yMax] / double($micron)}]
set channel_top [expr {[[[$block findInst u_slice1] getBBox] yMin] / double($micron)}]
set apb_span [expr {[llength $apb_ports] * $side_pin_step}]
set apb_start [expr {($channel_bottom + $channel_top - $apb_span) / 2}]
set apb_end [place_edge_pins west $apb_ports $apb_start $side_pin_step $side_pin_layers]
if {$apb_end - $side_pin_step > $channel_top - 0.5} {
  error [format "floorplan: apb pins run to %.2f um, too near the slice at %.2f um" $apb_end $channel_top]
}

# every port has a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

swap_scan_flops [$block findNet scan_en]

save_stage 2_floorplan
report_design_area
