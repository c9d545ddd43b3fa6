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
