source flow/rsu_slice/setup.tcl
source flow/common/gate.tcl
source flow/common/clock.tcl

read_corners
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

set congestion_report $out/reports/5_1_global_route.congestion.rpt
set overflow [global_route_counted $congestion_report -allow_congestion]
puts "global route: overflow $overflow before repair"

# repair on the global routes, then route again for the final guides
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
set overflow [global_route_counted $congestion_report -allow_congestion]
puts "global route: overflow $overflow"

estimate_parasitics -global_routing
save_stage 5_1_global_route
report_stage_timing 5_1_global_route
report_clock_tree 5_1_global_route
write_gate_report 5_1_global_route $overflow
