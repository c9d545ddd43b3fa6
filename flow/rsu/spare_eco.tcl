source flow/rsu/setup.tcl
source flow/common/gate.tcl
source flow/common/clock.tcl

set base $::env(ECO_BASE)
read_top_corners
read_top_physical
read_db $base/final.odb
set ::clock_tree_built 1
read_top_constraints
set_top_layers
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return $net
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {[$box xCenter] / double($::micron)}] [expr {[$box yCenter] / double($::micron)}]
}
proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# The layout before the change, so that only what the change connects can differ.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# configuration gate and the nets of its new enable
set configuration_gate [find_inst u_spine.u_regs.u_configuration_gate.u_icg]
set hold_released [pin_net $configuration_gate ENA]
set hold_register [clock_driver $hold_released]
if {![string match *cfg_hold* [$hold_register getName]] || [[$hold_register getMaster] findMTerm QN] eq "NULL"} {
  error "eco: the configuration gate's enable does not come from the QN of cfg_hold"
}
set write_enables {}
foreach gate {huber prior depth_floor image} {
  lappend write_enables [pin_net [find_inst u_spine.u_regs.u_${gate}_gate.u_icg] ENA]
}

# The island nearest the gate and the five drivers that the change reads.
set anchors [list [centre $configuration_gate] [centre $hold_register]]
foreach net $write_enables {
  lappend anchors [centre [clock_driver $net]]
}
set island {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_dff0$} [$inst getName] -> name]} continue
  set total 0.0
  foreach anchor $anchors {
    set total [expr {$total + [distance [centre $inst] $anchor]}]
  }
  if {![llength $island] || $total < [lindex $island 1]} {
    set island [list $name $total]
  }
}
set island [lindex $island 0]
foreach label {dff0 nor0 nor1 nand0 inv0 inv1 oai22 aoi22 tiehi hold0 hold1} {
  set spare($label) [find_inst spare_${island}_$label]
}
set flop $spare(dff0)
puts [format "eco: island %s at %.1f %.1f um" $island {*}[centre $flop]]

# Synchronizer stages, which the new flip-flop never sits between.
set synchronizers {}
set channel [open $base/reports/3_place.scan.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^synchronizer (\S+) -> (\S+)$} $line -> first second]} {
    lappend synchronizers $first $second
  }
}
close $channel

# the port at the root of a net of the free tree, through buffers and inverters
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [buffer_input_net $driver]
  }
  return ""
}

# The nearest leaf net of clk's free tree that holds two chain neighbours, the second one's scan
# input on the first one's output, neither of them a synchronizer stage.
set hop {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || [clock_root $net] ne "clk"} continue
  set leaf_flops [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set leaf_flops [$inst getName] $inst
    }
  }
  dict for {name inst} $leaf_flops {
    if {$name in $synchronizers} continue
    foreach load [[pin_net $inst QN] getITerms] {
      set next [$load getInst]
      if {[[$load getMTerm] getName] ne "SI" || ![dict exists $leaf_flops [$next getName]]} continue
      if {[$next getName] in $synchronizers} continue
      set reach [distance [centre $flop] [centre $inst]]
      if {![llength $hop] || $reach < [lindex $hop 0]} {
        set hop [list $reach $net $inst $next]
      }
    }
  }
}
if {![llength $hop]} {
  error "eco: no leaf of clk holds two chain neighbours"
}
lassign $hop reach leaf previous following
puts [format "eco: clock from %s, chain hop %s -> %s, %.1f um from the island" [$leaf getName] \
  [$previous getName] [$following getName] $reach]

# nets that the change reconnects
set low [$block findNet spare_${island}_low]
set touched [dict create [$low getName] $low [$hold_released getName] $hold_released [$leaf getName] $leaf]
foreach net $write_enables {
  dict set touched [$net getName] $net
}
proc new_net {name} {
  global block touched
  set net [odb::dbNet_create $block $name]
  dict set touched $name $net
  return $net
}
proc join_pin {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

foreach label [array names spare] {
  $spare($label) setDoNotTouch 0
}
$low setDoNotTouch 0

# cfg_stale takes every configuration write and the core reset, which the four register gates'
# enables already hold, and keeps its value while the pins are held
set stale_n [new_net eco_cfg_stale_n]
set writes_low_a [new_net eco_writes_low_a]
set writes_low_b [new_net eco_writes_low_b]
set writes [new_net eco_writes]
set no_writes [new_net eco_no_writes]
set stale_next [new_net eco_cfg_stale_next]
join_pin $spare(nor0) A [lindex $write_enables 0]
join_pin $spare(nor0) B [lindex $write_enables 1]
join_pin $spare(nor0) Y $writes_low_a
join_pin $spare(nor1) A [lindex $write_enables 2]
join_pin $spare(nor1) B [lindex $write_enables 3]
join_pin $spare(nor1) Y $writes_low_b
join_pin $spare(nand0) A $writes_low_a
join_pin $spare(nand0) B $writes_low_b
join_pin $spare(nand0) Y $writes
join_pin $spare(inv0) A $writes
join_pin $spare(inv0) Y $no_writes
join_pin $spare(oai22) A1 $stale_n
join_pin $spare(oai22) A2 $hold_released
join_pin $spare(oai22) B1 $no_writes
join_pin $spare(oai22) B2 $no_writes
join_pin $spare(oai22) Y $stale_next

# gate enable: cfg_stale and not cfg_hold
set high [new_net eco_high]
set hold [new_net eco_cfg_hold]
set enable [new_net eco_configuration_enable]
join_pin $spare(tiehi) H $high
join_pin $spare(inv1) A $hold_released
join_pin $spare(inv1) Y $hold
join_pin $spare(aoi22) A1 $stale_n
join_pin $spare(aoi22) A2 $high
join_pin $spare(aoi22) B1 $hold
join_pin $spare(aoi22) B2 $high
join_pin $spare(aoi22) Y $enable
join_pin $configuration_gate ENA $enable

# The flip-flop joins the chain between the two neighbours on its leaf. A metal-only change can add
# no buffer, so each new hop goes through one of the island's hold buffers.
set scan_into [new_net eco_scan_into_stale]
set scan_out_of [new_net eco_scan_out_of_stale]
join_pin $flop CLK $leaf
join_pin $flop D $stale_next
join_pin $flop SE [pin_net $previous SE]
join_pin $spare(hold0) A [pin_net $previous QN]
join_pin $spare(hold0) Y $scan_into
join_pin $flop SI $scan_into
join_pin $flop QN $stale_n
join_pin $spare(hold1) A $stale_n
join_pin $spare(hold1) Y $scan_out_of
join_pin $following SI $scan_out_of

# the spare flip-flop and the RTL register that it holds, for the equivalence proof
set channel [open $out/reports/eco.registers.txt w]
puts $channel "[$flop getName] u_spine.u_regs.cfg_stale\$_DFF_P_"
close $channel

foreach label [array names spare] {
  if {$label ne "dff0"} {
    $spare($label) setDoNotTouch 1
  }
}
$low setDoNotTouch 1

# Nothing is placed, sized or removed.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "eco: cell $name was added"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco: cell $name was moved or resized"
  }
  dict unset cells_before $name
}
if {[dict size $cells_before]} {
  error "eco: [dict size $cells_before] cells were removed"
}

# Only the nets that the change connects are routed again, in a session of their own in which every
# other wire is held. The clock leaf keeps its wire and gains a branch to the new sink, so that the
# tree's other sinks keep their arrival.
set channel [open $out/reports/eco.nets.rpt w]
foreach net [dict values $touched] {
  puts $channel [$net getName]
  if {[$net getWire] ne "NULL" && $net ne $leaf} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $channel
puts "eco: [dict size $touched] nets to route again"
save_stage eco_connected
