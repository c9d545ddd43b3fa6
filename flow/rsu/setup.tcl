source flow/common/session.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

set block_name rsu
set sdc constraints/rsu.sdc

# slice views
set slice_lef $::env(SLICE_LEF)
set slice_lib_slow $::env(SLICE_LIB_SLOW)
set slice_lib_fast $::env(SLICE_LIB_FAST)

# floorplan
set port_band 8.0
set north_south_channel 8.0
set spine_channel 2.0
set least_spine 18.0
set least_aspect 1.0
set most_aspect 1.2
set start_utilization 0.66
set slice_halo 1.0
set tap_distance 25

# pins
# North and south pins take the vertical layers in turn at two M7 tracks a pin on each layer.
set edge_pin_step 0.064
set edge_pin_layers {M5 M7}
set side_pin_step 0.064
set side_pin_layers {M4 M6}

# power grid
set rail_layers {M1 M2}
set strap_pitch_m5 5.4
set strap_pitch_m6 10.8
set strap_pitch_m7 10.8
set mesh_pitch 21.6
# supply straps on the layer between the two pin layers stay this far from the north and south edges
set pin_keepout 1.0
# M7 over the spine-side edge of the south slices carries the north slices' sample buses
set sample_lane_width 10.0

# placement
set place_density 0.60

# spare cells: every register within this distance of an island
set spare_reach 25.0
# planned clock insertion inside a slice
set slice_insertion 320

# scan
set core_scan_ports {{scan_in[32]} {scan_in[33]} {scan_in[34]}}
set core_scan_outputs {{scan_out[32]} {scan_out[33]} {scan_out[34]}}
set bus_scan_ports {{scan_in[35]}}
set bus_scan_outputs {{scan_out[35]}}
# height of the bands that the chain order snakes through
set scan_band 20.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

proc read_top_physical {} {
  global slice_lef
  read_physical
  read_lef $slice_lef
}

proc read_top_corners {} {
  global slice_lib_slow slice_lib_fast
  read_corners
  read_liberty -corner slow $slice_lib_slow
  read_liberty -corner fast $slice_lib_fast
}

# The platform gives M8 and M9 no resistance, which stops the power grid analysis.
proc read_top_constraints {} {
  global sdc
  read_constraints $sdc
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# routing layers need the tracks, so they are set once the floorplan has them
proc set_top_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc slice_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rsu_slice"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 4} {
    error "expected four rsu_slice instances, found [llength $found]"
  }
  return $found
}
