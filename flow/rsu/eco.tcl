source flow/rsu/setup.tcl
source flow/common/gate.tcl

read_top_corners
read_top_physical
read_db $out/5_route.odb
set ::clock_tree_built 1
read_top_constraints
set_top_layers
set block [ord::get_db_block]

# extracted wires of the routed unit
read_spef -corner slow $out/5_route.spef
read_spef -corner fast $out/5_route.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_2_eco.before.rpt

# The detailed router takes a few spine nets far round the crowded north half of the spine (about
# 360 um of wire for 54 um of distance), and their slew then breaks the limit. The repair buffers
# them on their extracted wires, and only the nets of new, resized or moved cells are routed again.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design
# Scan hops between registers behind different clock gates can miss hold by a few ps once the
# wires are extracted, so hold is repaired here too, on the same extracted wires.
# A slice promises its outputs no earlier than 25 ps before its mean register arrival, which at SS is
# about 0.6 of the clock-to-output that its view gives. The spine's registers behind the north
# slices' outputs are clocked late enough that flat timing read 2.9 ps short of that budget, while
# their hold through the view kept 200 ps. For the repair alone the slices' early cell delays are
# therefore taken at 0.6, so that each such path gets the delay that the budget needs.
set_timing_derate -early -cell_delay 0.6 [get_cells u_slice*]
repair_timing -hold -hold_margin 2
set_timing_derate -early -cell_delay 0.95 [get_cells u_slice*]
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
detailed_route -output_drc $out/reports/5_2_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $out/reports/5_2_eco.antenna.rpt

save_stage 5_2_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_2_eco.spef
read_spef -corner slow $out/5_2_eco.spef
read_spef -corner fast $out/5_2_eco.spef
report_stage_timing 5_2_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_2_eco.electrical.rpt
write_gate_report 5_2_eco [gate_value 5_route overflow] 1
