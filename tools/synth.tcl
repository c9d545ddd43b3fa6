# gatesyn tools/synth.tcl: settings come from the environment that tools/flow.mk exports
source flow/common/kit.tcl

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

foreach file [kit_liberty SS] {
  read_liberty $file
}
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$macro_lefs
set_dont_use $dont_use

set rtl_options [list -top $top -include rtl]
foreach module [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]]] {
  if {$module ne ""} {
    lappend rtl_options -blackbox $module
  }
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# registers stay as written, so the sign-off structure check can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[info exists ::env(SYNTH_KEEP)] && [string trim $::env(SYNTH_KEEP)] ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# gatesyn keeps no margin of its own, so leave room for what layout loses: a late derate 5% over
# the layout's and a setup allowance on top of the constraints' uncertainty
set setup_margin [expr {[info exists ::env(SYNTH_SETUP_MARGIN)] ? $::env(SYNTH_SETUP_MARGIN) : 100}]
foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {30 + $setup_margin}] $clock
}
set_timing_derate -late 1.10

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/1_synth.v

report_results > $out/reports/synth_results.rpt
report_cell_usage -flat > $out/reports/synth_cells.rpt
report_checks -path_count 20 > $out/reports/synth_checks.rpt
report_wns > $out/reports/synth_wns.rpt

# cell count, flops and threshold-voltage mix
set mix [dict create L 0 R 0 SL 0]
set cells 0
set flops 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} continue
  incr cells
  dict incr mix $vt
  if {[string match DFF* $master]} {
    incr flops
  }
}
set channel [open $out/reports/synth_mix.rpt w]
puts $channel "cells $cells"
puts $channel "flops $flops"
dict for {vt count} $mix {
  puts $channel [format "vt_%s %d %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $channel
