# ports of a bus in bit order, or a single port
proc bus_ports {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^$name\\\[(\\d+)\\\]\$" $port -> bit]} {
      lappend found [list $bit $port]
    }
  }
  if {![llength $found]} {
    error "bus_ports: no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# spans of an edge, in um along it, that supply wires on a layer take up
proc supply_spans {layer edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        switch $edge {
          east  { set reach [expr {[$box xMax] >= [$die xMax]}] }
          west  { set reach [expr {[$box xMin] <= [$die xMin]}] }
          north { set reach [expr {[$box yMax] >= [$die yMax]}] }
          south { set reach [expr {[$box yMin] <= [$die yMin]}] }
        }
        if {!$reach} continue
        if {$edge in {east west}} {
          lappend spans [list [expr {[$box yMin] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
        } else {
          lappend spans [list [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}]]
        }
      }
    }
  }
  return $spans
}

# Places ports in order along one die edge from a start position, stepping by pitch and taking the
# layers in turn. A position within clearance of a supply wire on that layer is passed over.
proc place_edge_pins {edge ports start step layers {clearance 0.2}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set depth 0.4
  foreach layer $layers {
    set blocked($layer) [supply_spans $layer $edge]
  }
  set position $start
  set turn 0
  foreach port $ports {
    while 1 {
      set layer [lindex $layers [expr {$turn % [llength $layers]}]]
      incr turn
      set free 1
      foreach span $blocked($layer) {
        if {$position > [lindex $span 0] - $clearance && $position < [lindex $span 1] + $clearance} {
          set free 0
          break
        }
      }
      if {$free} break
      set position [expr {$position + $step}]
    }
    switch $edge {
      east  { set location [list [expr {[$die xMax] / $micron - $depth / 2}] $position] }
      west  { set location [list [expr {[$die xMin] / $micron + $depth / 2}] $position] }
      north { set location [list $position [expr {[$die yMax] / $micron - $depth / 2}]] }
      south { set location [list $position [expr {[$die yMin] / $micron + $depth / 2}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}
