source flow/rsu_slice/setup.tcl
source flow/common/gate.tcl
source flow/common/spares.tcl

read_corners
read_db $out/3_place.odb
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set masters [spare_masters]
set micron [$block getDbUnitsPerMicron]

# macros with their halo and a margin for the island's own width, in um
set keepout [expr {$macro_halo + 3.0}]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] / double($micron) - $keepout}] [expr {[$box yMin] / double($micron) - $keepout}] \
    [expr {[$box xMax] / double($micron) + $keepout}] [expr {[$box yMax] / double($micron) + $keepout}]]
}
proc free_point {x y} {
  global blocked
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# One island in every tile of about 30 x 30 um that has standard-cell rows, at the free point
# nearest the tile's centre. A tile that is less than a quarter free is left to its neighbours.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($micron)}]
set core_y [expr {[$core yMin] / double($micron)}]
set core_dx [expr {[$core dx] / double($micron)}]
set core_dy [expr {[$core dy] / double($micron)}]
set columns [expr {max(1, round($core_dx / 30.0))}]
set rows [expr {max(1, round($core_dy / 30.0))}]
set tile_dx [expr {$core_dx / $columns}]
set tile_dy [expr {$core_dy / $rows}]
set islands {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {$core_x + $column * $tile_dx}]
    set y0 [expr {$core_y + $row * $tile_dy}]
    set centre_x [expr {$x0 + $tile_dx / 2}]
    set centre_y [expr {$y0 + $tile_dy / 2}]
    set free 0
    set samples 0
    set best {}
    for {set x [expr {$x0 + 3.0}]} {$x < $x0 + $tile_dx - 3.0} {set x [expr {$x + 1.0}]} {
      for {set y [expr {$y0 + 2.0}]} {$y < $y0 + $tile_dy - 2.0} {set y [expr {$y + 1.0}]} {
        incr samples
        if {![free_point $x $y]} continue
        incr free
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
    }
    if {$free < $samples / 4} continue
    lappend islands [format "s%d%d" $row $column] [lindex $best 1] [lindex $best 2]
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
