set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out

# kit views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# The SRAM views are in ns and come last, because the first library read sets the time unit.
set nldm $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $nldm/$master.lib
}

# both levels as netlists
# The hierarchy is kept, because each slice's parasitics are read under its instance name.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier rsu

# Linking with the hierarchy gives each copy after the first a module name of its own.
set slices {}
foreach cell [get_cells *] {
  if {[regexp {^rsu_slice(_|$)} [get_property $cell ref_name]]} {
    lappend slices [get_full_name $cell]
  }
}
set slices [lsort $slices]
if {[llength $slices] != 4} {
  error "flat timing: expected four rsu_slice instances, found [llength $slices]"
}

# parasitics of both levels
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# constraints of the mode
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLAT_SDC)

# The SRAMs have a typical view only. The slice constraints give them 10% either way, and the
# top's constraints, which hold no SRAM of their own, do not, so the derate is set again here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

set figures [open $out/figures.txt w]
proc figure {name value} {
  global figures
  puts $figures [format "%s %.1f" $name $value]
}

# annotation
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat timing: no parasitic annotation summary"
}
figure unannotated_drivers/$mode/$corner $unannotated
report_parasitic_annotation -report_unannotated > $out/unannotated.rpt

# unconstrained endpoints
# A register that no clock reaches drops out of setup and hold alike, so it is counted here.
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set channel [open $out/unconstrained.rpt]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [read $channel] -> unconstrained
close $channel
figure unconstrained/$mode/$corner $unconstrained

# setup and hold
figure setup/$mode/$corner [worst_slack -max]
figure setup_tns/$mode/$corner [total_negative_slack -max]
figure hold/$mode/$corner [worst_slack -min]
figure hold_tns/$mode/$corner [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt

# slice pins
set boundary(input) {}
set boundary(output) {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_full_name $pin] eq "$slice/clk"} {
      continue
    }
    lappend boundary([get_property $pin direction]) $pin
  }
}

# paths across the slice boundary
# Paths into a slice pass its input pins, and paths out of it its output pins. A mode in which no
# path crosses in one direction leaves that figure out, and the report then fails it.
file delete $out/boundary.rpt
foreach {check side} {setup max hold min} {
  foreach direction {input output} {
    set ends [find_timing_paths -through $boundary($direction) -path_delay $side -group_path_count 1]
    if {[llength $ends]} {
      set worst [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
      figure boundary_$check/$direction/$mode/$corner $worst
    }
    set channel [open $out/boundary.rpt a]
    puts $channel "$check through slice ${direction}s"
    close $channel
    report_checks -through $boundary($direction) -path_delay $side -group_path_count 5 -digits 1 >> $out/boundary.rpt
  }
}

# clock arrival at every flop and SRAM
# Each sink's insertion is midway between its early and late arrival, which with derates of equal
# size either way is its arrival without derate.
set groups [concat spine $slices]
foreach group $groups {
  set insertion($group) {}
  set flop_early($group) {}
  set flop_late($group) {}
}
set unclocked 0
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    incr unclocked
    continue
  }
  set group spine
  set top [lindex [split [get_full_name $pin] /] 0]
  if {$top in $slices} {
    set group $top
  }
  lappend insertion($group) [expr {($early + $late) / 2}]
  if {![get_property [get_property $pin instance] is_macro]} {
    lappend flop_early($group) $early
    lappend flop_late($group) $late
  }
}
if {$unclocked} {
  error "flat timing: $unclocked register clock pins have no arrival of clk"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The tree is the same in every mode, so its figures come from func alone.
set channel [open $out/clock.rpt w]
puts $channel [format "%-10s %7s %9s %9s %9s %9s" group sinks min_ps mean_ps max_ps skew_ps]
set everything {}
foreach group [concat $groups all] {
  if {$group eq "all"} {
    set values $everything
    set suffix ""
  } else {
    set values $insertion($group)
    set suffix /$group
    set everything [concat $everything $values]
  }
  if {![llength $values]} {
    error "flat timing: no clk sink in $group"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $channel [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $values] $low [mean $values] $high [expr {$high - $low}]]
  if {$mode eq "func"} {
    figure insertion_min/$corner$suffix $low
    figure insertion_mean/$corner$suffix [mean $values]
    figure insertion/$corner$suffix $high
    figure skew/$corner$suffix [expr {$high - $low}]
  }
}
close $channel

# slice port budgets
# The slice is closed against 400 ps of input and output delay and -25 ps of minimum delay, both
# from its own mean clock arrival, with 30 ps and 8 ps of uncertainty. Each margin below is what
# the flat design leaves of that budget. The mean of the late arrivals serves the setup side and
# the mean of the early ones the hold side, as a reference pin would in the slice's own timing.
# In func the functional pins are measured, and in shift the scan pins, which carry data only then
# and take 4,500 ps of the shift period.
set budget_max [expr {$mode eq "shift" ? 4500 : 400}]
set budget_min -25
set uncertainty_setup 30
set uncertainty_hold 8
set period [get_property [get_clocks clk] period]

set channel [open $out/budgets.rpt w]
puts $channel [format "%-9s %-6s %-5s %6s %10s  %s" instance pin side pins margin_ps worst]
foreach slice $slices {
  set mean_early [mean $flop_early($slice)]
  set mean_late [mean $flop_late($slice)]
  figure slice_mean_arrival/$mode/$corner/$slice [expr {($mean_early + $mean_late) / 2}]
  foreach direction {input output} {
    set margins(max) {}
    set margins(min) {}
    foreach pin $boundary($direction) {
      set name [get_full_name $pin]
      if {![string match "$slice/*" $name] || [string match "$slice/scan_*" $name] != ($mode eq "shift")} {
        continue
      }
      if {$direction eq "input"} {
        set late [get_property $pin arrival_max]
        set early [get_property $pin arrival_min]
      } else {
        set late [get_property $pin required_max]
        set early [get_property $pin required_min]
      }

      # constant and unclocked pins have no arrival or required time
      if {[string is double -strict $late] && abs($late) < 1e6} {
        if {$direction eq "input"} {
          set margin [expr {$mean_late + $budget_max - $late}]
        } else {
          set margin [expr {$late - ($period + $mean_early - $budget_max - $uncertainty_setup)}]
        }
        lappend margins(max) [list $margin $name]
      }
      if {[string is double -strict $early] && abs($early) < 1e6} {
        if {$direction eq "input"} {
          set margin [expr {$early - ($mean_early + $budget_min)}]
        } else {
          set margin [expr {$mean_late - $budget_min + $uncertainty_hold - $early}]
        }
        lappend margins(min) [list $margin $name]
      }
    }
    foreach side {max min} {
      if {![llength $margins($side)]} {
        error "flat timing: no timed $direction pin of $slice for the $side budget"
      }
      set ranked [lsort -real -index 0 $margins($side)]
      figure budget_$side/$direction/$mode/$corner/$slice [lindex $ranked 0 0]
      foreach entry [lrange $ranked 0 4] {
        lassign $entry margin name
        puts $channel [format "%-9s %-6s %-5s %6d %10.1f  %s" $slice $direction $side [llength $ranked] $margin $name]
      }
    }
  }
}
close $channel
close $figures
