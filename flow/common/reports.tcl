# cell count, flops and the threshold-voltage mix of standard cells
proc report_cell_mix {file} {
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP CORE_SPACER}} continue
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr cells
    if {[$master isSequential]} {
      incr flops
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
      dict incr counts $vt
    }
  }
  set channel [open $file w]
  puts $channel "cells $cells"
  puts $channel "flops $flops"
  dict for {vt count} $counts {
    puts $channel [format "vt_%s %d %.1f%%" $vt $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
  }
  close $channel
}

proc report_stage_timing {stage} {
  global out
  set prefix $out/reports/$stage
  report_worst_slack -max -digits 1 > $prefix.slack.rpt
  report_worst_slack -min -digits 1 >> $prefix.slack.rpt
  report_tns -digits 1 >> $prefix.slack.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 1 > $prefix.ends.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $prefix.paths.rpt
  report_design_area > $prefix.area.rpt
  report_cell_mix $prefix.cells.rpt
}
