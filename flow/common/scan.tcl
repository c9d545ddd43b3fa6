# Replaces every plain flop by its scan twin in place, with scan enable on SE and SI left open
# until the chains are stitched.
proc swap_scan_flops {enable} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_.*)$} $master_name -> cell suffix]} continue
    if {![dict exists $scan_twins $cell]} continue
    set twin [$db findMaster [dict get $scan_twins $cell]$suffix]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# scan flops that have not been stitched yet
proc open_scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] eq "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# Orders flops along a serpentine over horizontal bands of the die and cuts the order into chains of
# equal length, so that each chain stays in one part of the die. The chain in position i runs from
# port in_ports(i) to port out_ports(i). keep_after lists pairs {first second} of flops to keep
# adjacent, such as synchronizer stages, so that a first stage drives only its second stage.
proc stitch_scan_chains {flops in_ports out_ports band {keep_after {}}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set count [llength $in_ports]
  set followers [dict create]
  foreach pair $keep_after {
    dict set followers [lindex $pair 0] [lindex $pair 1]
  }
  set skip [dict values $followers]
  set keyed {}
  foreach inst $flops {
    if {[$inst getName] in $skip} continue
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $micron))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    lappend order $inst
    while {[dict exists $followers [$inst getName]]} {
      set inst [$block findInst [dict get $followers [$inst getName]]]
      lappend order $inst
    }
  }
  set total [llength $order]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $order $first $last]
    set in_term [$block findBTerm [lindex $in_ports $chain]]
    set out_term [$block findBTerm [lindex $out_ports $chain]]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan: no port [lindex $in_ports $chain] or [lindex $out_ports $chain]"
    }
    set previous [$in_term getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_[$inst getName]]
        [$inst findITerm QN] connect $previous
      }
    }
    set tied [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    remove_dead_drivers $tied
    puts "scan: chain $chain has [llength $members] flops"
  }
}

# removes the logic that only drove a net that nothing reads any more, such as the tie of a scan port
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      remove_dead_drivers $input
    }
  }
}
