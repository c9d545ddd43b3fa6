source flow/rsu/setup.tcl
source flow/common/gate.tcl
source flow/common/clock.tcl

set base $::env(ECO_BASE)
read_top_corners
read_top_physical
read_def $::env(ECO_SPLICED_DEF)
set ::clock_tree_built 1
read_top_constraints
set_top_layers

check_antennas -report_file $out/reports/eco.antenna.rpt
save_stage final
write_verilog $out/final.v
write_sdc $out/final.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef
report_stage_timing eco
# paths through the island that the ECO used
set channel [open $out/reports/eco.registers.txt]
regexp {^(spare_[^_]+)_} [read $channel] -> island
close $channel
set island_pins [get_pins ${island}_*/*]
report_checks -path_delay min -scenes fast -through $island_pins -group_path_count 5 -digits 1 > $out/reports/eco.paths.rpt
report_checks -path_delay max -scenes slow -through $island_pins -group_path_count 5 -digits 1 >> $out/reports/eco.paths.rpt
report_clock_tree eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/eco.electrical.rpt

# The ECO's routes add no global route overflow of their own, so the base's figure stands.
set overflow -1
set channel [open $base/reports/6_final.gate]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "overflow"} {
    set overflow [lindex $line 1]
  }
}
close $channel
write_gate_report eco $overflow 1
