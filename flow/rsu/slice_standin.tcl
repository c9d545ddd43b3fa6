source flow/common/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(SLICE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set x0 [$die xMin]
set y0 [$die yMin]
proc rect {box} {
  return "RECT [um [expr {[$box xMin] - $::x0}]] [um [expr {[$box yMin] - $::y0}]]\
    [um [expr {[$box xMax] - $::x0}]] [um [expr {[$box yMax] - $::y0}]] ;"
}

# pins
set signal_pins {}
set supply_pins {}
set pin_edge_x $width
set top_level 0
foreach term [$block getBTerms] {
  set boxes {}
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  if {![llength $boxes]} {
    error "slice pin [$term getName] has no shape in $::env(SLICE_DEF)"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supply_pins $term
    continue
  }
  lappend signal_pins $term
  foreach box $boxes {
    set pin_edge_x [expr {min($pin_edge_x, [$box xMin] - $x0)}]
    if {[$box xMax] - $x0 != $width} {
      error "slice pin [$term getName] is not on the east edge"
    }
    set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
  }
}
if {[llength $supply_pins] < 2} {
  error "the slice floorplan has no supply pins: its grid must be built before the abstract"
}

set lef [open $::env(SLICE_LEF) w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO rsu_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN rsu_slice 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;\n  SYMMETRY X Y ;"
foreach term [concat $signal_pins $supply_pins] {
  set name [$term getName]
  set use [string map {POWER POWER GROUND GROUND CLOCK CLOCK} [$term getSigType]]
  if {$name eq "clk"} { set use CLOCK }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$term getIoType] ;\n    USE $use ;"
  foreach bpin [$term getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;\n        [rect $box]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# obstructions on every slice layer, open only beside the signal pins
set clearance [expr {2 * [[$tech findRoutingLayer $top_level] getPitch]}]
set pin_layers {}
foreach term $signal_pins {
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
  }
}
puts $lef "  OBS"
for {set level 1} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set right $width
  if {[dict exists $pin_layers [$layer getName]]} {
    set right [expr {$pin_edge_x - $clearance}]
  }
  puts $lef "    LAYER [$layer getName] ;\n      RECT 0 0 [um $right] [um $height] ;"
}
puts $lef "  END\nEND rsu_slice\n\nEND LIBRARY"
close $lef

# Every slice pin has a flip-flop behind it, so the view has only setup, hold and clock-to-output
# arcs. Its clock insertion is the plan's 320 ps inside a slice, and the rest are SS figures of a
# DFFHQNx1 with a short wire.
set insertion 320
set clock_to_output [expr {$insertion + 90}]
set setup [expr {30 - $insertion}]
set hold [expr {$insertion - 10}]

set lib [open $::env(SLICE_LIB) w]
puts $lib "library (rsu_slice) {
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1nW\" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_voltage : 0.63 ;
  nom_temperature : 100 ;
  operating_conditions (slow) {
    process : 1 ;
    voltage : 0.63 ;
    temperature : 100 ;
  }
  default_operating_conditions : slow ;
  cell (rsu_slice) {
    area : [expr {double($width) * $height / $dbu / $dbu}] ;
    is_macro_cell : true ;"
proc liberty_arc {kind related value} {
  if {$kind eq "rising_edge"} {
    set tables "cell_rise (scalar) { values (\"$value\") ; }
        cell_fall (scalar) { values (\"$value\") ; }
        rise_transition (scalar) { values (\"25\") ; }
        fall_transition (scalar) { values (\"25\") ; }"
  } else {
    set tables "rise_constraint (scalar) { values (\"$value\") ; }
        fall_constraint (scalar) { values (\"$value\") ; }"
  }
  return "      timing () {
        related_pin : \"$related\" ;
        timing_type : $kind ;
        $tables
      }"
}
foreach term $signal_pins {
  set name [$term getName]
  set direction [string tolower [$term getIoType]]
  if {$name eq "clk"} {
    set body "      clock : true ;\n      capacitance : 2 ;"
  } elseif {$direction eq "input"} {
    set body "      capacitance : 1 ;\n[liberty_arc setup_rising clk $setup]\n[liberty_arc hold_rising clk $hold]"
  } else {
    set body [liberty_arc rising_edge clk $clock_to_output]
  }
  puts $lib "    pin (\"$name\") {\n      direction : $direction ;\n$body\n    }"
}
puts $lib "  }\n}"
close $lib

# port declaration for synthesis of the top, which keeps the slice as a black box
set widths [dict create]
set directions [dict create]
foreach term $signal_pins {
  set name [$term getName]
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  if {![dict exists $widths $name] || [dict get $widths $name] < $bit + 1} {
    dict set widths $name [expr {$bit + 1}]
  }
  dict set directions $name [string map {INPUT input OUTPUT output INOUT inout} [$term getIoType]]
}
set ports {}
foreach name [lsort [dict keys $widths]] {
  set width [dict get $widths $name]
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend ports "  [dict get $directions $name] logic $range$name"
}
set stub [open $::env(SLICE_STUB) w]
puts $stub "module rsu_slice (\n[join $ports ",\n"]\n);\nendmodule"
close $stub
