source flow/rsu/setup.tcl
source flow/common/gate.tcl
source flow/common/clock.tcl
source flow/common/vt_recovery.tcl

# Flat timing measures the spine's output ports from the mean clock arrival of all registers, the
# slices' included, which lies about 22 ps before the spine's own. With the common floor of 20 ps
# the sol_data outputs came out at -10.4 ps flat against +24.7 ps here, so the top keeps 45 ps.
set setup_floor 45

read_recovery_corners
read_liberty -corner slow $slice_lib_slow
read_liberty -corner fast $slice_lib_fast
read_liberty -corner typical $::env(SLICE_LIB_TYPICAL)
read_top_physical
read_db $out/5_2_eco.odb
set ::clock_tree_built 1
read_top_constraints
set_top_layers

# The extraction inside leaves the routed wires as read, so the database is saved after it.
run_vt_recovery 5_3_vt
save_stage 5_3_vt

report_stage_timing 5_3_vt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $out/reports/5_3_vt.hold.rpt
report_clock_tree 5_3_vt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_3_vt.electrical.rpt
write_gate_report 5_3_vt [gate_value 5_route overflow] 1
