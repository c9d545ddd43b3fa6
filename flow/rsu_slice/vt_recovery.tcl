source flow/rsu_slice/setup.tcl
source flow/common/gate.tcl
source flow/common/clock.tcl
source flow/common/vt_recovery.tcl

read_recovery_corners
read_db $out/5_2_eco.odb
set ::clock_tree_built 1
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The extraction inside leaves the routed wires as read, so the database is saved after it.
run_vt_recovery 5_3_vt
save_stage 5_3_vt

report_stage_timing 5_3_vt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $out/reports/5_3_vt.hold.rpt
report_clock_tree 5_3_vt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_3_vt.electrical.rpt
write_gate_report 5_3_vt [gate_value 5_route overflow] 1
