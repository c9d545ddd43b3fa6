# spare-cell islands
# The kit has no MUX2: an AO22 with an inverter stands for a multiplexer.
set spare_island {
  dff0 SDFHx1 dff1 SDFHx1 icg ICGx1
  nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  inv0 INVx1 inv1 INVx1 buf BUFx2 hold0 HB1xp67 hold1 HB1xp67
  aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1 xor2 XOR2x1
  tielo TIELOx1 tiehi TIEHIx1
}
set spare_vt _ASAP7_75t_L

# Every master is looked up before any cell is made, so that a missing one stops the stage whole.
proc spare_masters {} {
  global spare_island spare_vt
  set masters [dict create]
  dict for {label cell} $spare_island {
    set master [[ord::get_db] findMaster $cell$spare_vt]
    if {$master eq "NULL"} {
      error "spares: the kit has no $cell$spare_vt"
    }
    dict set masters $label $master
  }
  return $masters
}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# One island at x y (um): every input on the island's tie-low cell, every output open. Logic cells
# and the tie net are dont_touch. Flip-flops stay free of it, because the tree builder stops on a
# dont_touch flip-flop.
proc add_spare_island {masters island x y} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cells [dict create]
  dict for {label master} $masters {
    set inst [odb::dbInst_create $block $master spare_${island}_$label]
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    dict set cells $label $inst
  }
  set low [odb::dbNet_create $block spare_${island}_low]
  [[dict get $cells tielo] findITerm L] connect $low
  dict for {label inst} $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm connect $low
      }
    }
  }
  dict for {label inst} $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  return [dict size $cells]
}

# Islands are added at the register farthest from every island until each register lies within
# reach (um). Registers in corners that the regular places leave, such as beside a
# macro or in a channel, get an island of their own this way.
proc cover_registers {islands reach prefix} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend registers [list [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}]]
  }
  set added 0
  while 1 {
    set farthest {}
    foreach register $registers {
      lassign $register x y
      set nearest Inf
      foreach {island island_x island_y} $islands {
        set nearest [expr {min($nearest, hypot($x - $island_x, $y - $island_y))}]
      }
      if {![llength $farthest] || $nearest > [lindex $farthest 0]} {
        set farthest [list $nearest $x $y]
      }
    }
    if {![llength $farthest] || [lindex $farthest 0] <= $reach} break
    lappend islands [format "%s%d" $prefix $added] [lindex $farthest 1] [lindex $farthest 2]
    incr added
  }
  return $islands
}

# Spares are fixed once legal, so that the detailed placer, the tree builder and every repair
# work round them.
proc fix_spares {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  return $fixed
}

# Island places and cell counts for the run's record, in um.
proc report_spares {file islands} {
  set channel [open $file w]
  set cells 0
  foreach {island x y} $islands {
    puts $channel [format "island %s %.2f %.2f" $island $x $y]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      incr cells
    }
  }
  puts $channel "islands [expr {[llength $islands] / 3}]"
  puts $channel "spare_cells $cells"
  close $channel
}
