source flow/rsu_slice/setup.tcl
source flow/common/gate.tcl
source flow/common/clock.tcl

read_corners
read_db $out/3_place.odb
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The tree builder puts the SRAMs on a macro tree of their own that comes well apart from the
# registers, so their clock pins are taken off here and hung on the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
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

# Each SRAM gets a leaf buffer of its own, driven from the net above the leaf buffer nearest its
# clock pin. Its clock pin takes 25 fF, as much as 50 registers, which on a register leaf clocked
# it about 25 ps late and on the net above slowed the edges of every leaf there.
set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_buffers [$iterm getInst] [$iterm getAvgXY]
    }
  }
}
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set count 0
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set nearest {}
  dict for {buffer place} $leaf_buffers {
    lassign $place found buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 1]} {
      set nearest [list $buffer $distance]
    }
  }
  set buffer [lindex $nearest 0]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  set sram_buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$count]
  $sram_buffer setLocation {*}[$buffer getLocation]
  $sram_buffer setPlacementStatus PLACED
  [$sram_buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$sram_buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "clock: %s from %s beside %s" [[$pin getInst] getName] [$parent getName] [$buffer getName]]
  incr count
}
global_connect

# port budgets now count from the mean register arrival
set ::clock_tree_built 1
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
