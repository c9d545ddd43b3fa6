source flow/rsu/setup.tcl
source flow/common/gate.tcl
source flow/common/clock.tcl
source flow/common/hold.tcl

read_top_corners
read_top_physical
read_db $out/3_1_spares.odb
read_top_constraints
set_top_layers
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# places in um
proc pin_place {iterm} {
  global micron
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / double($micron)}] [expr {$y / double($micron)}]
}
set die [$block getDieArea]
set centre_x [expr {[$die xCenter] / double($micron)}]
set centre_y [expr {[$die yCenter] / double($micron)}]
set clock_port [$block findBTerm clk]
set port_y [expr {[[[lindex [$clock_port getBPins] 0] getBBox] yMin] / double($micron)}]

# Places one trunk buffer driven by a net and returns the net that it drives.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
proc add_trunk_buffer {name x y input} {
  global block micron trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# sinks of clk by half of the unit
set clock_net [$clock_port getNet]
set north_sinks {}
set south_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [pin_place $iterm] x y
  if {$y >= $centre_y} {
    lappend north_sinks $iterm
  } else {
    lappend south_sinks $iterm
  }
  $iterm disconnect
}

# Every slice pin sits at mid-height of its slice, so each half's branch point is at that height
# on the spine centre line.
foreach half {north south} {
  set heights {}
  foreach iterm [set ${half}_sinks] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend heights [lindex [pin_place $iterm] 1]
    }
  }
  if {[llength $heights] != 2} {
    error "cts: expected two slice clock pins in the $half half, found [llength $heights]"
  }
  set branch_y($half) [expr {([lindex $heights 0] + [lindex $heights 1]) / 2}]
}

# Trunk from the pin down the spine to the centre, in equal steps no longer than trunk_step, then
# split into two branches of equal length. Steps of about 50 um keep the trunk's slew under 30 ps at
# the slow corner.
set trunk_step 50.0
set_wire_rc -clock -layer M5
set root_y [expr {$port_y - 1.0}]
set net [add_trunk_buffer clock_root $centre_x $root_y $clock_net]
set stages [expr {int(ceil(($root_y - $centre_y) / $trunk_step))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set y [expr {$root_y - ($root_y - $centre_y) * $stage / $stages}]
  set net [add_trunk_buffer clock_trunk_$stage $centre_x $y $net]
}
set trunk_end $net
foreach half {north south} {
  set length [expr {abs($branch_y($half) - $centre_y)}]
  set stages [expr {int(ceil($length / $trunk_step))}]
  set net $trunk_end
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set y [expr {$centre_y + ($branch_y($half) - $centre_y) * $stage / $stages}]
    set net [add_trunk_buffer clock_${half}_$stage $centre_x $y $net]
  }
  foreach iterm [set ${half}_sinks] {
    $iterm connect $net
  }
  set branch_net($half) $net
  puts [format "clock: %s branch at %.1f um, %d slice pins and registers" $half $branch_y($half) \
    [llength [set ${half}_sinks]]]
}
global_connect
detailed_placement

# Leaf trees under each branch, balanced against the slices' own insertion, which their timing
# views give, and the small pclk tree by the APB logic.
set bus_clock_net [[$block findBTerm pclk] getNet]
# The skew bound goes to the tree builder only where the make include names its option for it.
set skew_target 80
set skew_bound {}
if {[info exists ::env(TREE_SKEW_OPTION)]} {
  set skew_bound [list $::env(TREE_SKEW_OPTION) $skew_target]
}
# With a list of nets, the tree builder leaves the nets behind clock gates as they stand. The
# gates' own trees are therefore built first, and the branch trees after them, so that the branches
# are balanced with the time behind each gate. Built in one call, the gated registers of the spine
# came 100 to 170 ps after the slices' registers at SS.
# A spare gate's output is open, and a net without loads is never handed to the tree builder.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
  lappend gated_nets $net
}
puts [format "clock: %d nets behind clock gates" [llength $gated_nets]]
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_buffers {*}$skew_bound
}
clock_tree_synthesis -clk_nets [list $branch_net(north) $branch_net(south) $bus_clock_net] \
  -buf_list $tree_buffers {*}$skew_bound

# port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_sdc $sdc

# timing and hold repair
# Paths into and out of the slices keep 25 ps of hold in hand, because flat timing reads them worse
# than the slice views do, and so do the registers behind the unit's data inputs. The margin goes on
# their clock pins alone, on top of the 8 ps of the constraints, so that the scan hops of the spine
# are not padded as well.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_buffer_removal
set boundary [boundary_clock_pins]
set_clock_uncertainty -hold 33 $boundary
repair_timing -hold
unset_clock_uncertainty -hold $boundary
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_cts
report_stage_timing 4_cts
report_clock_tree 4_cts
write_gate_report 4_cts
