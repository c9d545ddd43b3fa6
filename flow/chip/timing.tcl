source flow/common/kit.tcl

set out $::env(CHIP_OUT)
set corner $::env(CHIP_CORNER)
set side $::env(CHIP_CHECK)
set unit_view $::env(CHIP_UNIT_VIEW)
file mkdir $out
set figures [open $out/${side}_$corner.txt w]
proc figure {name value} {
  global figures
  puts $figures "$name $value"
  flush $figures
}

# one corner in the session
# With several corners loaded the fast view would take slow delays.
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set path_delay [dict get {setup max hold min} $side]
set kit_files [kit_liberty $kit_corner]
foreach file $kit_files {
  read_liberty $file
}
read_liberty $unit_view

# The unit's view must be of the session's corner, which its nominal voltage and temperature tell.
proc nominal {file} {
  set channel [open $file]
  set head [read $channel 20000]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage] || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature]} {
    error "chip context: no nominal voltage and temperature in $file"
  }
  return [format "%.3f V %.1f C" $voltage $temperature]
}
set kit_nominal [nominal [lsearch -inline -glob $kit_files *SEQ_RVT*]]
set unit_nominal [nominal $unit_view]
puts "chip context: kit $kit_corner at $kit_nominal, unit view at $unit_nominal"
figure view_corner [expr {$kit_nominal eq $unit_nominal}]

# unit insertion from the view's own clock_tree_path arcs, rising at the first slew index
proc view_insertion {file pin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices "\n\\s*pin\\(\"?$pin\"?\\)\\s*\{" $text found]} {
    error "chip context: no pin $pin in $file"
  }
  set start [lindex $found 1]
  set end [string length $text]
  if {[regexp -indices -start $start {\n\s*(pin|bus)\(} $text next]} {
    set end [lindex $next 0]
  }
  set group [string range $text $start $end]
  set values {}
  foreach kind {min max} {
    set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\\s*cell_rise\\(\[^)\]*\\)\\s*\{\\s*values\\(\"(\[^\",\]+)"
    set matches [regexp -all -inline $pattern $group]
    if {[llength $matches] != 2} {
      error "chip context: [expr {[llength $matches] / 2}] rising ${kind}_clock_tree_path arcs at $pin in $file, expected one"
    }
    lappend values [lindex $matches 1]
  }
  return $values
}
foreach clock {clk pclk} {
  set unit_insertion($clock) [view_insertion $unit_view $clock]
  lassign $unit_insertion($clock) least greatest
  set latency [expr {($least + $greatest) / 2.0}]
  puts [format "chip context: %s insertion %.2f to %.2f ps, chip register latency %.2f ps" $clock $least $greatest $latency]
  figure latency/$clock [format %.2f $latency]
}

# design, constraints and extracted wires
read_verilog $::env(CHIP_NETLIST)
link_design rsu_chip
read_sdc constraints/rsu_chip_context.sdc
read_spef $::env(CHIP_SPEF)

# Capture registers leave QN open, and a driver on no net has no parasitics to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "chip context: no parasitic annotation summary"
}
set unannotated 0
set channel [open $out/unannotated_$corner.rpt w]
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ni {"" NULL}} {
    puts $channel $name
    incr unannotated
  }
}
close $channel
figure unannotated_drivers $unannotated

# registers that no clock reaches
set clocked {}
foreach clock {clk pclk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [get_full_name [get_property $pin instance]] 1
  }
}
set unclocked 0
foreach cell [all_registers -cells] {
  if {![dict exists $clocked [get_full_name $cell]]} {
    incr unclocked
  }
}
figure unclocked_registers $unclocked

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $out/unconstrained_$corner.rpt
set channel [open $out/unconstrained_$corner.rpt]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} [read $channel] -> unconstrained
close $channel
figure unconstrained $unconstrained

# worst path to every endpoint
set ends [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1]
set checked {}
set launched_from_unit {}
foreach end $ends {
  set endpoint [get_full_name [get_property $end endpoint]]
  set startpoint [get_full_name [get_property $end startpoint]]
  set clock [get_name [get_property $end endpoint_clock]]
  set slack [get_property $end slack]
  if {[string match u_rsu/* $endpoint]} {
    set group into_unit/$clock
    dict set checked $endpoint 1
  } elseif {[string match u_rsu/* $startpoint]} {
    set group out_of_unit/$clock
    dict set launched_from_unit $endpoint 1
  } else {
    set group chip/$clock
  }
  if {![info exists worst($group)] || $slack < $worst($group)} {
    set worst($group) $slack
  }
}
foreach group [lsort [array names worst]] {
  figure $side/$group [format %.1f $worst($group)]
}

# unit pins without a check or an arc
# In functional mode the view holds no setup check at scan_in, because with scan_en low nothing
# that enters there reaches a register, and the setup path from scan_out is false. Both keep hold.
set unchecked {}
set unlaunched {}
foreach pin [get_pins u_rsu/*] {
  set name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {[get_property $pin direction] eq "input"} {
    if {$name in {u_rsu/clk u_rsu/pclk u_rsu/scan_en}} continue
    if {$side eq "setup" && [string match {u_rsu/scan_in\[*} $name]} continue
    if {![dict exists $checked $name]} {
      lappend unchecked $name
    }
  } else {
    if {$side eq "setup" && [string match {u_rsu/scan_out\[*} $name]} continue
    set captured 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[dict exists $launched_from_unit [get_full_name $load]]} {
        set captured 1
      }
    }
    if {!$captured} {
      lappend unlaunched $name
    }
  }
}
figure unchecked_inputs [llength $unchecked]
figure unlaunched_outputs [llength $unlaunched]
set channel [open $out/unit_pins_$corner.rpt w]
foreach name $unchecked {
  puts $channel "no $side check at $name"
}
foreach name $unlaunched {
  puts $channel "no $side path from $name"
}
close $channel

report_checks -path_delay $path_delay -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/${side}_$corner.rpt
report_checks -path_delay $path_delay -to [get_pins u_rsu/*] -group_path_count 3 -digits 1 >> $out/${side}_$corner.rpt
report_checks -path_delay $path_delay -through [get_pins u_rsu/* -filter "direction == output"] -group_path_count 3 -digits 1 >> $out/${side}_$corner.rpt

puts $figures end
close $figures
