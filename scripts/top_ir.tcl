# Static IR drop of the top from its M9 supply pins down to the slice pins and the spine's cells.
# Each slice's power is spread evenly over the via arrays that join the top's M7 straps to the
# slice's M6 supply pins, because a slice draws its current through all of them. The spine's cells
# take the powers of the top's sign-off run. The database is never written.
source flow/rsu/setup.tcl

set report $::env(IR_REPORT)
set instance_powers $::env(IR_INSTANCE_POWERS)
set slice_mw $::env(IR_SLICE_MW)
set supply_volts $::env(IR_VOLTS)
set limit_pct $::env(IR_LIMIT_PCT)
set work [file dirname $report]

read_top_corners
read_top_physical
read_db $out/final.odb
read_top_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# cell powers from the sign-off run, in watts
set powers [dict create]
set channel [open $instance_powers]
gets $channel header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
  error "ir: unexpected header in $instance_powers: $header"
}
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  dict set powers [lindex $fields 0] [lindex $fields end]
}
close $channel
if {[dict size $powers] < 1000} {
  error "ir: only [dict size $powers] instance powers in $instance_powers"
}

# current sinks with one M6 pin for each supply, from a LEF written for this run
set lef [open $work/sinks.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {name use} {VDD POWER VSS GROUND} {
  puts $lef "MACRO SINK_$name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.5 BY 0.5 ;"
  puts $lef "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0.15 0.15 0.35 0.35 ;\n    END\n  END $name"
  puts $lef "END SINK_$name"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $work/sinks.lef
set sink_size [expr {round(0.5 * $micron)}]

# one sink on every M6-to-M7 via array over a slice
set sinks [dict create]
foreach slice [slice_instances] {
  set box [$slice getBBox]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set places {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "M6"} continue
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        lappend places [list $x $y]
      }
    }
    if {![llength $places]} {
      error "ir: no $name via from M7 down to [$slice getName]"
    }
    set watts [expr {$slice_mw * 1e-3 / [llength $places]}]
    set count 0
    foreach place $places {
      lassign $place x y
      set sink [odb::dbInst_create $block [[ord::get_db] findMaster SINK_$name] ir_[$slice getName]_${name}_[incr count]]
      $sink setLocation [expr {$x - $sink_size / 2}] [expr {$y - $sink_size / 2}]
      $sink setPlacementStatus FIRM
      [$sink findITerm $name] connect $net
      dict set powers [$sink getName] $watts
    }
    dict set sinks [$slice getName] $name [llength $places]
    dict set powers [$slice getName] 0.0
  }
}

foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
  }
}

# the M9 stripes are the net's pins and its sources
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set results {}
foreach name {VDD VSS} {
  set voltages $work/$name.voltage.csv
  analyze_power_grid -net $name -voltage_file $voltages
  set worst 0.0
  set where ""
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$name eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $channel
  lappend results [list $name [expr {100.0 * $worst / $supply_volts}] [expr {1000.0 * $worst}] $where]
}

# A miss listed in signoff/pending under ir.top.drop-NET stays open, and a listed item that passes fails.
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(ir\.\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}
set failures 0
set channel [open $report w]
dict for {slice counts} $sinks {
  puts $channel "# $slice: $slice_mw mW over [dict get $counts VDD] VDD and [dict get $counts VSS] VSS via arrays"
}
foreach result $results {
  lassign $result name pct mv where
  set key ir.top.drop-$name
  if {$pct <= $limit_pct} {
    set status [expr {$key in $pending ? "FAIL (passes: remove the row $key)" : "PASS"}]
  } else {
    set status [expr {$key in $pending ? "OPEN" : "FAIL"}]
  }
  if {[string match FAIL* $status]} {
    incr failures
  }
  puts $channel [format "drop/%s %.3f <=%s %s, %.1f mV at %s" $name $pct $limit_pct $status $mv $where]
}
close $channel
if {$failures} {
  error "ir: $failures item(s) failed, see $report"
}
