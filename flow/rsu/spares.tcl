source flow/rsu/setup.tcl
source flow/common/gate.tcl
source flow/common/spares.tcl

read_top_corners
read_top_physical
read_db $out/3_place.odb
read_top_constraints
set_top_layers
set block [ord::get_db_block]
set masters [spare_masters]
set micron [$block getDbUnitsPerMicron]
proc um {dbu} {
  expr {$dbu / double($::micron)}
}

# the spine strip between the slices, and the port bands below and above them
set west_edge 0.0
set east_edge Inf
set slices_bottom Inf
set slices_top 0.0
foreach slice [slice_instances] {
  set box [$slice getBBox]
  if {[$slice getOrient] eq "R0"} {
    set west_edge [expr {max($west_edge, [um [$box xMax]])}]
  } else {
    set east_edge [expr {min($east_edge, [um [$box xMin]])}]
  }
  set slices_bottom [expr {min($slices_bottom, [um [$box yMin]])}]
  set slices_top [expr {max($slices_top, [um [$box yMax]])}]
}
set die [$block getDieArea]
set spine_x [expr {($west_edge + $east_edge) / 2}]

set islands {}

# spine strip, one island every 30 um of height
set spine_height [expr {$slices_top - $slices_bottom}]
set spine_islands [expr {round($spine_height / 30.0)}]
for {set index 0} {$index < $spine_islands} {incr index} {
  set y [expr {$slices_bottom + ($index + 0.5) * $spine_height / $spine_islands}]
  lappend islands [format "c%02d" $index] $spine_x $y
}

# Each port band gets three islands beside its registers, one at the middle of each third of
# them taken by x.
set band_registers [dict create south {} north {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y [um [$box yMin]]
  if {$y < $slices_bottom} {
    dict lappend band_registers south [um [$box xMin]]
  } elseif {$y >= $slices_top} {
    dict lappend band_registers north [um [$box xMin]]
  }
}
set band_y(south) [expr {$slices_bottom / 2}]
set band_y(north) [expr {($slices_top + [um [$die yMax]]) / 2}]
foreach band {south north} {
  set places [lsort -real [dict get $band_registers $band]]
  if {[llength $places] < 3} {
    error "spares: [llength $places] registers in the $band port band"
  }
  for {set third 0} {$third < 3} {incr third} {
    set first [expr {$third * [llength $places] / 3}]
    set last [expr {($third + 1) * [llength $places] / 3 - 1}]
    set x [lindex $places [expr {($first + $last) / 2}]]
    lappend islands [format "%s%d" [string index $band 0] $third] $x $band_y($band)
  }
}

set islands [cover_registers $islands $spare_reach a]

foreach {island x y} $islands {
  add_spare_island $masters $island $x $y
}
global_connect
puts [format "spares: %d islands of %d cells" [expr {[llength $islands] / 3}] [dict size $masters]]

detailed_placement
puts "spares: [fix_spares] cells fixed"
check_placement

estimate_parasitics -placement
save_stage 3_1_spares
report_spares $out/reports/3_1_spares.rpt $islands
report_stage_timing 3_1_spares
write_gate_report 3_1_spares
