# Insertion delay and skew of the built tree at each corner. Hardened blocks count with the clock
# delay inside them that their timing views give, as flat timing would see them.
proc report_clock_tree {stage} {
  global out
  set report $out/reports/$stage.clock.rpt
  file delete $report
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set channel [open $report a]
    puts $channel "corner $scene"
    close $channel
    report_clock_latency -include_internal_latency -scenes $scene -digits 1 >> $report
    report_clock_skew -include_internal_latency -scenes $scene -digits 1 >> $report
    report_clock_skew -hold -include_internal_latency -scenes $scene -digits 1 >> $report
  }
}

# clock network walks
proc clock_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A net of the free tree reaches a clock port through buffers and inverters alone.
proc free_clock_net {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [buffer_input_net $driver]
  }
  return 0
}
