source flow/rsu_slice/setup.tcl
source flow/common/gate.tcl
source flow/common/clock.tcl

read_corners
read_db $out/5_3_vt.odb
set ::clock_tree_built 1
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every gap in the rows takes plain fillers of each threshold voltage, so that it gets the implant
# of its neighbours. Decap cells would bring M1 shapes beside wires that are already routed.
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog $out/final.v
write_sdc $out/final.sdc

# extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef
report_stage_timing 6_final
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $out/reports/6_final.hold.rpt
report_clock_tree 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_final.electrical.rpt
write_gate_report 6_final [gate_value 5_route overflow] 1
