source flow/rsu/setup.tcl
source flow/common/gate.tcl

# Every net but those of the ECO stands as special wire here, which the routers keep as it is. The
# router's count of violations in this session takes in the held shapes one by one (minimum area,
# corners), so the spliced layout is checked whole in the next session.
read_top_physical
read_def $::env(ECO_HELD_DEF)
set_top_layers

global_route
detailed_route -output_drc $out/reports/eco_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $out/reports/eco_route.antenna.rpt
write_def $::env(ECO_ROUTED_DEF)
