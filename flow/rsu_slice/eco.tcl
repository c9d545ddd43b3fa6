source flow/rsu_slice/setup.tcl
source flow/common/gate.tcl

read_corners
read_db $out/5_route.odb
set ::clock_tree_built 1
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# extracted wires of the routed slice
read_spef -corner slow $out/5_route.spef
read_spef -corner fast $out/5_route.spef

# The routed clock wires reach some configuration pin registers later than the global routes
# promised, and their inputs, held to the boundary's 25 ps margin, then miss hold by a few ps at
# the fast corner. Hold is repaired on the extracted wires, and only the nets of new, resized or
# moved cells are routed again.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -hold -hold_margin 2
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/reports/5_2_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
check_antennas -report_file $out/reports/5_2_eco.antenna.rpt

save_stage 5_2_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_2_eco.spef
read_spef -corner slow $out/5_2_eco.spef
read_spef -corner fast $out/5_2_eco.spef
report_stage_timing 5_2_eco
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $out/reports/5_2_eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_2_eco.electrical.rpt
write_gate_report 5_2_eco [gate_value 5_route overflow] 1
