source flow/rsu_slice/setup.tcl

read_corners
read_physical
read_verilog $out/1_synth.v
link_design $block_name
read_constraints $sdc

set block [ord::get_db_block]

# area of the netlist
set cell_area 0.0
set macro_area 0.0
set square_micron [expr {double([$block getDbUnitsPerMicron]) ** 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $square_micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is release 1.0's, which the chip has placed with its pins. That width came from the
# starting utilization over cells and macros, rounded up to 0.432 um so that both the placement
# sites and the M5 tracks divide it, and the utilization at it is now reported instead.
set slice_width 207.792
set utilization [expr {($cell_area + $macro_area) / ($slice_width * $slice_height)}]
puts [format "slice %.3f x %.3f um, cells %.0f um2, macros %.0f um2, starting utilization %.1f%% against %.0f%%" \
  $slice_width $slice_height $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $start_utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $slice_width $slice_height] \
  -core_area [list 0 0 $slice_width $slice_height]
source $platform/openRoad/make_tracks.tcl

# macros by master
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set banks [instances_of fakeram_256x64]
set points [instances_of fakeram_256x128]
set pairs [instances_of fakeram7_64x256]
if {[llength $banks] != 8 || [llength $points] != 2 || [llength $pairs] != 1} {
  error "floorplan: expected 8 banks, 2 point memories and 1 pair table, found [llength $banks], [llength $points] and [llength $pairs]"
}

proc master_size {inst_name} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set master [[$block findInst $inst_name] getMaster]
  list [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]
}
lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size [lindex $points 0]] point_width point_height
lassign [master_size [lindex $pairs 0]] pair_width pair_height

# Columns stand on the south edge and are stacked on the M4 pitch, so their pins sit on tracks.
proc stack_column {insts x orientation} {
  global macro_stack_gap
  set y 0.0
  foreach inst $insts {
    place_macro -macro_name $inst -location [list $x $y] -orientation $orientation -exact
    lassign [master_size $inst] width height
    set y [expr {$y + $height + $macro_stack_gap}]
  }
}

# bank columns facing the lane channel
set west_banks [lrange $banks 0 3]
set east_banks [lrange $banks 4 7]
stack_column $west_banks 0.0 MY
set east_bank_x [expr {$bank_width + $lane_channel}]
stack_column $east_banks $east_bank_x R0

# point memories against the east banks, pins facing the logic
set point_x [expr {$east_bank_x + $bank_width}]
stack_column $points $point_x MY

# pair table at the north edge, pins facing west into the warp logic
set pair_x [expr {$slice_width - $interface_band - $pair_width}]
set pair_y [expr {0.048 * floor(($slice_height - $pair_height) / 0.048)}]
place_macro -macro_name [lindex $pairs 0] -location [list $pair_x $pair_y] -orientation R0 -exact

set logic_gap [expr {$pair_x - $point_x - $point_width}]
foreach {name gap} [list "lane channel" $lane_channel "logic between point memories and pair table" $logic_gap \
    "interface band" $interface_band] {
  if {$gap < $least_row_piece + 2 * $macro_halo} {
    error "floorplan: $name is [format %.2f $gap] um, below the [format %.1f $least_row_piece] um that a tapped row needs"
  }
}

# The SRAM inputs need about five hold buffers each at the fast corner, placed in the lane channel,
# so check that they fit there at the starting utilization.
set hold_master [[ord::get_db] findMaster $hold_buffer_master]
set hold_area [expr {[$hold_master getWidth] * [$hold_master getHeight] / $square_micron}]
set bank_inputs 0
foreach inst $banks {
  foreach iterm [[[ord::get_db_block] findInst $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      incr bank_inputs
    }
  }
}
set hold_width [expr {5 * $bank_inputs * $hold_area / ($start_utilization * $bank_height * [llength $west_banks])}]
puts [format "lane channel %.2f um, of which hold cells for %d bank inputs take %.2f um" $lane_channel $bank_inputs $hold_width]
if {$hold_width > 0.5 * $lane_channel} {
  error "floorplan: hold cells would take over half of the lane channel"
}

# rows, taps and the macro keep-out
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $least_row_piece

source flow/rsu_slice/pdn.tcl

# pins on the spine edge
# Sample pins run up from the south end, the rest down from the north end and the clock sits at
# mid-height, so the order holds when the top mirrors the slice about the Y axis.
set sample_ports [concat [bus_ports smp_req_valid] [bus_ports smp_req] [bus_ports smp_rsp]]
set north_ports {}
foreach name {ld_valid ld_kind ld_addr ld_data out_valid out_ready out_last out_data rst_n start drain busy
    ev_skip ev_flag ev_reject cfg_huber cfg_prior cfg_floor cfg_width cfg_height slice_index scan_en scan_in scan_out} {
  lappend north_ports {*}[bus_ports $name]
}
place_edge_pins east $sample_ports 1.0 $pin_pitch $pin_layers
place_edge_pins east $north_ports [expr {$slice_height - 1.0}] -$pin_pitch $pin_layers
place_edge_pins east clk [expr {$slice_height / 2}] $pin_pitch M6

# unplaced pins would be a fault of the lists above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

swap_scan_flops [$block findNet scan_en]

save_stage 2_floorplan
report_design_area
