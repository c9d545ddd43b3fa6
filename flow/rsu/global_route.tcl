source flow/rsu/setup.tcl
source flow/common/gate.tcl
source flow/common/clock.tcl
source flow/common/hold.tcl

read_top_corners
read_top_physical
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_top_constraints
set_top_layers

set congestion_report $out/reports/5_1_global_route.congestion.rpt
set overflow [global_route_counted $congestion_report -allow_congestion]
puts "global route: overflow $overflow before repair"

# repair on the global routes, then route again for the final guides
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_buffer_removal
set boundary [boundary_clock_pins]
set_clock_uncertainty -hold 33 $boundary
repair_timing -hold
unset_clock_uncertainty -hold $boundary
detailed_placement
check_placement
set overflow [global_route_counted $congestion_report -allow_congestion]
puts "global route: overflow $overflow"

estimate_parasitics -global_routing
save_stage 5_1_global_route
report_stage_timing 5_1_global_route
report_clock_tree 5_1_global_route
write_gate_report 5_1_global_route $overflow
