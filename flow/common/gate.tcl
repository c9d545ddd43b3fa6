# Queries in the constraints that match nothing are counted while read_sdc runs, because the timer
# only warns about them and goes on.
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched_queries 0

if {[info commands read_sdc_uncounted] eq ""} {
  rename read_sdc read_sdc_uncounted
  proc read_sdc {args} {
    set ::unmatched_queries 0
    foreach query $::object_queries {
      rename ::$query ::uncounted_$query
      proc ::$query {args} [string map [list QUERY $query] {
        set found [::uncounted_QUERY {*}$args]
        if {![llength $found]} {
          incr ::unmatched_queries
        }
        return $found
      }]
    }
    try {
      uplevel 1 [list read_sdc_uncounted {*}$args]
    } finally {
      foreach query $::object_queries {
        rename ::$query {}
        rename ::uncounted_$query ::$query
      }
    }
  }
}

# The overflow is summed from the congestion report, which lists every gcell edge short of tracks.
proc global_route_counted {report args} {
  file delete $report
  global_route -congestion_report_file $report {*}$args
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {[regexp {congestion:(\d+)} $line -> tracks]} {
        incr overflow $tracks
      }
    }
    close $channel
  }
  return $overflow
}

# a figure from an earlier stage's gate report, -1 if it has none
proc gate_value {stage key} {
  global out
  set value -1
  if {[file exists $out/reports/$stage.gate]} {
    set channel [open $out/reports/$stage.gate]
    while {[gets $channel line] >= 0} {
      if {[lindex $line 0] eq $key} {
        set value [lindex $line 1]
      }
    }
    close $channel
  }
  return $value
}

proc count_lines {file pattern} {
  set count 0
  if {[file exists $file]} {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[regexp $pattern $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# failed grid checks on VDD and VSS, and supply pins of instances left on no net
proc unconnected_supplies {report} {
  set channel [open $report w]
  set count 0
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || !$result} {
      puts $channel "grid check of $net failed"
      incr count
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts $channel "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        incr count
      }
    }
  }
  close $channel
  return $count
}

# Writes reports/STAGE.gate for continuous integration. overflow is -1 before global routing, and
# routed is 1 once detailed routing has run.
proc write_gate_report {stage {overflow -1} {routed 0}} {
  global out
  set prefix $out/reports/$stage

  # Once clocks are propagated the layout timer lists an input port that drives nothing (an unread
  # bit of a bus) as an unconstrained endpoint, although no path ends there. Such ports are left out.
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set unconstrained 0
  set block [ord::get_db_block]
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)} $line -> name]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} continue
    incr unconstrained
  }

  file delete $prefix.placement.rpt
  catch {check_placement -verbose -report_file_name $prefix.placement.rpt}
  set illegal [count_lines $prefix.placement.rpt {"shape":}]

  set unrouted -1
  set drc -1
  if {$routed} {
    set unrouted [unrouted_nets]
    drt::check_drc -output_file $prefix.drc.rpt
    set drc [count_lines $prefix.drc.rpt {^\s*violation type:}]
  }

  set scenes [lmap scene [sta::scenes] { $scene name }]
  set setup_scene [expr {"slow" in $scenes ? "slow" : [lindex $scenes 0]}]
  set hold_scene [expr {"fast" in $scenes ? "fast" : [lindex $scenes 0]}]

  set channel [open $prefix.gate w]
  puts $channel "unconstrained_endpoints $unconstrained"
  puts $channel "unmatched_constraints $::unmatched_queries"
  puts $channel "illegal_placement $illegal"
  puts $channel "unconnected_supplies [unconnected_supplies $prefix.supplies.rpt]"
  puts $channel "unrouted_nets $unrouted"
  puts $channel "router_drc $drc"
  puts $channel "overflow $overflow"
  puts $channel [format "setup_wns_ps %.1f" [sta::worst_slack -max -scene $setup_scene]]
  puts $channel [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -scene $setup_scene]]
  puts $channel [format "hold_wns_ps %.1f" [sta::worst_slack -min -scene $hold_scene]]
  close $channel
}
