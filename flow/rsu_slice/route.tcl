source flow/rsu_slice/setup.tcl
source flow/common/gate.tcl

read_corners
read_db $out/5_1_global_route.odb
set ::clock_tree_built 1
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# guides again from the saved placement, then the tracks
set overflow [global_route_counted $out/reports/5_route.congestion.rpt]
detailed_route -output_drc $out/reports/5_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
check_antennas -report_file $out/reports/5_route.antenna.rpt

save_stage 5_route

# Extraction refuses a layout with shorts. The stage then times on the global routes, so that its
# gate report still counts the markers.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "route: no extraction, timed on the global routes: $message"
  estimate_parasitics -global_routing
} else {
  write_spef $out/5_route.spef
  read_spef -corner slow $out/5_route.spef
  read_spef -corner fast $out/5_route.spef
}
report_stage_timing 5_route
write_gate_report 5_route $overflow 1
