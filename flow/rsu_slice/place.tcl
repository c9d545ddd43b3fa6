source flow/rsu_slice/setup.tcl
source flow/common/gate.tcl

read_corners
read_db $out/2_floorplan.odb
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for scan order
global_placement -density $place_density -skip_io

# scan chains by location
stitch_scan_chains [open_scan_flops] [bus_ports scan_in] [bus_ports scan_out] $strap_pitch_m6

# port buffers
buffer_ports -inputs -outputs

# timing-driven placement
global_placement -density $place_density -timing_driven
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 3_place
report_stage_timing 3_place
write_gate_report 3_place
