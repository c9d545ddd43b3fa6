source flow/rsu_slice/setup.tcl
source flow/common/gate.tcl
source flow/common/clock.tcl

read_corners
read_db $out/3_1_spares.odb
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Each SRAM is clocked through its own clock gate. The tree builder would put the gates on a macro
# tree of their own that comes well apart from the registers, so their clock inputs are taken off
# here and hung on the register tree below, where each gate takes the place of a leaf buffer.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [clock_driver [[$inst findITerm clk] getNet]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clock pin of [$inst getName] is not driven by a clock gate"
  }
  lappend sram_gates $gate
  [$gate findITerm CLK] disconnect
}

# register tree
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# The skew bound goes to the tree builder only where the make include names its option for it.
set skew_target 80
set skew_bound {}
if {[info exists ::env(TREE_SKEW_OPTION)]} {
  set skew_bound [list $::env(TREE_SKEW_OPTION) $skew_target]
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $clock_buffers {*}$skew_bound

# Each SRAM gate stands beside the leaf buffer nearest its macro's clock pin and is driven from the
# net above that buffer. The macro's clock pin takes 25 fF, as much as 50 registers, which on a
# register leaf clocked it about 25 ps late and on the net above slowed the edges of every leaf
# there. Only buffers of the free tree count, so that no SRAM hangs behind a register group's gate.
set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set buffer [clock_driver [$clock_pin getNet]]
  if {$buffer eq "NULL" || [string match ICG* [[$buffer getMaster] getName]]} continue
  if {![free_clock_net [buffer_input_net $buffer]]} continue
  dict set leaf_buffers $buffer [$buffer getLocation]
}
set sram_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set sram_choices {}
foreach gate $sram_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      set macro_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set nearest {}
  dict for {buffer place} $leaf_buffers {
    lassign $place buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 1]} {
      set nearest [list $buffer $distance]
    }
  }
  set buffer [lindex $nearest 0]
  set parent [buffer_input_net $buffer]
  # The gate is about 50 ps slower than a leaf buffer at SS, so it hangs one level higher where
  # the tree has one.
  set candidates [list [[$buffer findITerm Y] getNet] $parent]
  set upper [clock_driver $parent]
  if {$upper ne "NULL" && ![string match ICG* [[$upper getMaster] getName]] && [free_clock_net [buffer_input_net $upper]]} {
    set parent [buffer_input_net $upper]
    lappend candidates $parent
  }
  $gate swapMaster $sram_gate_master
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $parent
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  dict set sram_choices $gate [list $macro_pin $candidates]
}
global_connect

# Where the nearest leaf buffer hangs high in the tree, the net one level up clocked its SRAM up to
# 100 ps ahead of the registers, and the slice's skew measured flat rose to 136 ps. Each gate is
# therefore tried on the leaf buffer's output net, its input net and the net one level up, and
# stays where its SRAM's arrival at the slow corner comes nearest the registers' mean.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[get_property [get_property $pin instance] is_macro]} continue
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "clock: registers' mean arrival %.1f ps" $register_mean]
dict for {gate choice} $sram_choices {
  lassign $choice macro_pin candidates
  set best {}
  foreach net $candidates {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $macro_pin] arrival_max_rise]
    if {![llength $best] || abs($arrival - $register_mean) < abs([lindex $best 1] - $register_mean)} {
      set best [list $net $arrival]
    }
  }
  lassign $best net arrival
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $net
  puts [format "clock: gate %s from %s, SRAM at %.1f ps" [$gate getName] [$net getName] $arrival]
}

# port budgets now count from the mean register arrival
read_sdc $sdc

# timing and hold repair
# The SRAM inputs need 50 ps of hold at every corner, which the fast corner makes into about five
# buffers an input. The 6 ps margin covers flat timing, which reads hold in a block a bit worse.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 6
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_cts
report_stage_timing 4_cts
report_clock_tree 4_cts
write_gate_report 4_cts
