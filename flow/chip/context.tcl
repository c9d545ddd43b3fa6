source flow/common/kit.tcl
source flow/common/gate.tcl

set out $::env(CHIP_OUT)
set unit_lef $::env(CHIP_UNIT_LEF)
set netlist $::env(CHIP_NETLIST)
file mkdir $out
set figures [open $out/layout.txt w]

proc figure {name value} {
  global figures
  puts $figures "$name $value"
  flush $figures
}

proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  return [[lindex [$mpin getGeometry] 0] getTechLayer]
}

# edge of the unit nearest to a pin, and the pin's centre in microns
proc unit_pin_place {iterm} {
  global micron margin unit_width unit_height
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set distances [dict create \
    west [expr {$x - $margin}] east [expr {$margin + $unit_width - $x}] \
    south [expr {$y - $margin}] north [expr {$margin + $unit_height - $y}]]
  return [list [lindex [lsort -stride 2 -index 1 -real $distances] 0] $x $y]
}

proc overlaps {a b} {
  expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}

# kit and unit views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $unit_lef
foreach file [kit_liberty SS] {
  read_liberty $file
}
read_liberty $::env(CHIP_UNIT_VIEW)
read_verilog $netlist
link_design rsu_chip

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set unit [$block findInst u_rsu]
if {$unit eq "NULL"} {
  error "chip context: no instance u_rsu in $netlist"
}
set unit_width [expr {[[$unit getMaster] getWidth] / double($micron)}]
set unit_height [expr {[[$unit getMaster] getHeight] / double($micron)}]

# die
# The margin is a multiple of 0.192 um, which the M4 to M7 pitches divide, so the unit's pins stay
# on the chip's tracks.
set margin 30.912
set die_width [expr {$unit_width + 2 * $margin}]
set die_height [expr {$unit_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
puts [format "chip context: die %.3f x %.3f um, unit %.3f x %.3f um at %.3f %.3f" \
  $die_width $die_height $unit_width $unit_height $margin $margin]

# unit
# The database calls FIXED of DEF FIRM.
place_macro -macro_name u_rsu -location [list $margin $margin] -orientation R0 -exact
$unit setPlacementStatus FIRM
set box [$unit getBBox]
set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set expected [lmap value [list $margin $margin [expr {$margin + $unit_width}] [expr {$margin + $unit_height}]] {
  expr {round($value * $micron)}
}]
figure unit_placed [expr {$placed eq $expected && [$unit getOrient] eq "R0" && [$unit getPlacementStatus] eq "FIRM"}]
figure unit_x_um [format %.3f [expr {[$box xMin] / double($micron)}]]
figure unit_y_um [format %.3f [expr {[$box yMin] / double($micron)}]]

cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# chip ports
# A port named as a unit pin faces that pin on its layer, across the margin. A clock port named
# CLOCK_EDGE feeds the registers on that edge and sits on the die edge at the middle of the unit's
# pins there.
set edge_layers {north M5 south M5 east M4 west M4}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set iterm [$unit findITerm $port]
  if {$iterm ne "NULL"} {
    lassign [unit_pin_place $iterm] edge x y
    set layer [[pin_layer $iterm] getName]
  } elseif {[regexp {_(north|south|east|west)$} $port -> edge]} {
    set layer [dict get $edge_layers $edge]
    set places {}
    foreach pin [$unit getITerms] {
      if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
      lassign [unit_pin_place $pin] pin_edge pin_x pin_y
      if {$pin_edge eq $edge} {
        lappend places [expr {$edge in {north south} ? $pin_x : $pin_y}]
      }
    }
    if {![llength $places]} {
      error "chip context: port $port is on the $edge edge, where the unit has no pins"
    }
    set x [set y [expr {[tcl::mathop::+ {*}$places] / [llength $places]}]]
  } else {
    error "chip context: no place for chip port $port"
  }
  switch $edge {
    west { set x 0 }
    east { set x $die_width }
    south { set y 0 }
    north { set y $die_height }
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

# chip registers
global_placement -density 0.5
detailed_placement
file delete $out/placement.rpt
catch {check_placement -verbose -report_file_name $out/placement.rpt}
figure illegal_placement [count_lines $out/placement.rpt {"shape":}]
set unplaced 0
foreach inst [$block getInsts] {
  if {$inst ne $unit && ![$inst isPlaced]} {
    incr unplaced
  }
}
figure unplaced_registers $unplaced

# routing
set overflow [global_route_counted $out/congestion.rpt -allow_congestion]
figure overflow $overflow
detailed_route -output_drc $out/route_drc.rpt
drt::check_drc -output_file $out/drc.rpt
figure router_drc [count_lines $out/drc.rpt {^\s*violation type:}]
figure unrouted_nets [unrouted_nets]

write_def $out/rsu_chip.def
write_db $out/rsu_chip.odb

# unit pins
# A pin counts as reached when a wire or via of its net overlaps the pin shape on the pin's layer,
# and as shorted when a router marker names its net together with the unit.
set shorted {}
set channel [open $out/drc.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources] && "inst:u_rsu" in $sources} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        dict set shorted $name 1
      }
    }
  }
}
close $channel

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set unit_pins 0
set unconnected {}
set unreached {}
set shorted_pins {}
foreach iterm [$unit getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  incr unit_pins
  set name [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend unconnected $name
    continue
  }
  if {[dict exists $shorted [$net getName]]} {
    lappend shorted_pins $name
  }
  set wire [$net getWire]
  set reached 0
  if {$wire ne "NULL"} {
    set pin_box [$iterm getBBox]
    set pin_layer [pin_layer $iterm]
    $shapes begin $wire
    while {!$reached && [$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL" || $pin_layer ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
      } elseif {[$shape getTechLayer] ne $pin_layer} {
        continue
      }
      set reached [overlaps [$shape getBox] $pin_box]
    }
  }
  if {!$reached} {
    lappend unreached $name
  }
}
figure unit_pins $unit_pins
figure unit_pins_unconnected [llength $unconnected]
figure unit_pins_unreached [llength $unreached]
figure unit_pins_shorted [llength $shorted_pins]
set channel [open $out/unit_pins.rpt w]
foreach {kind names} [list unconnected $unconnected unreached $unreached shorted $shorted_pins] {
  foreach name $names {
    puts $channel "$kind $name"
  }
}
close $channel
puts "chip context: of $unit_pins unit pins [llength $unconnected] unconnected, [llength $unreached] unreached,\
  [llength $shorted_pins] shorted to the unit's obstructions"

# parasitics for the timing sessions
# The platform's rules hold one corner, so both timing sessions read the same file. Shorts against
# the unit's obstructions are no fault of connectivity, so they must not stop the extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $out/rsu_chip.spef

puts $figures end
close $figures
