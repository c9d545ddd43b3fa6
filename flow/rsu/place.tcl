source flow/rsu/setup.tcl
source flow/rsu/scan.tcl
source flow/common/gate.tcl

read_top_corners
read_top_physical
read_db $out/2_floorplan.odb
read_top_constraints
set_top_layers
set block [ord::get_db_block]

# Clocks are ideal until the tree, while each slice view already holds the slice's own insertion.
# The slice clock pins are set that much early, so that slice and spine registers meet on the same
# edge as they will once the tree balances them.
set_clock_latency [expr {-$slice_insertion}] [get_pins u_slice*/clk]

# first placement, for the chain order
global_placement -density $place_density

# scan chains: three in clk and one in pclk
set domains [scan_domains]
foreach clock [dict keys $domains] {
  if {$clock ni {clk pclk}} {
    error "place: scan flops on clock port $clock"
  }
}
set pairs [synchronizer_pairs $domains [dict create rst_n none presetn pclk]]
puts "scan: [llength $pairs] synchronizer pairs kept together"
stitch_scan_chains [dict get $domains clk] $core_scan_ports $core_scan_outputs $scan_band $pairs
stitch_scan_chains [dict get $domains pclk] $bus_scan_ports $bus_scan_outputs $scan_band $pairs
if {[llength [open_scan_flops]]} {
  error "place: [llength [open_scan_flops]] scan flops left out of the chains"
}
set report [open $out/reports/3_place.scan.rpt w]
foreach pair $pairs {
  puts $report "synchronizer [join $pair { -> }]"
}
set first_stages [lmap pair $pairs { lindex $pair 0 }]
foreach port [concat $core_scan_outputs $bus_scan_outputs] {
  set last NULL
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set last [$iterm getInst]
    }
  }
  if {$last eq "NULL" || [$last findITerm SI] eq "NULL"} {
    error "place: $port is not driven by a scan flop"
  }
  if {[$last getName] in $first_stages} {
    error "place: chain to $port ends on the synchronizer stage [$last getName]"
  }
  puts $report "$port ends at [$last getName]"
}
close $report

# A buffer at every data port, so that no port meets logic or a slice pin directly. Setup repair
# keeps them, because it otherwise takes out the buffers of ports whose paths have time to spare.
buffer_ports -inputs -outputs

# timing-driven placement with the chains in
global_placement -timing_driven -incremental -density $place_density

# Spine registers that take a slice output at D are put beside the slice pin. The placer pulls a
# register that serves all four slices, such as an event flag, to the middle of the spine, and the
# wire from a north slice's pin then took more than the slice's 400 ps output budget leaves to the
# spine. The register's output side has the whole cycle for that wire. Timing-driven placement has
# already buffered some of these wires, so the search follows buffers, and those buffers are taken
# out once their register sits at the pin.
set pin_registers 0
set pin_buffers {}
foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock]} continue
  set slice_box [$slice getBBox]
  foreach iterm [$slice getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nets [list [$iterm getNet]]
    set registers {}
    set buffers {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set cell [$load getInst]
        set master [$cell getMaster]
        if {[$master isSequential] && [[$load getMTerm] getName] eq "D"} {
          lappend registers $cell
        } elseif {[regexp {^BUFx} [$master getName]]} {
          set next [[$cell findITerm Y] getNet]
          # port buffers stay
          if {[llength [$next getBTerms]]} continue
          lappend buffers [$cell getName]
          lappend nets $next
        }
      }
    }
    # an output that reaches no register through buffers alone keeps its buffers
    if {[llength $registers] == 0} continue
    lappend pin_buffers {*}$buffers
    foreach register $registers {
      set gap [ord::microns_to_dbu [expr {$slice_halo + 0.5}]]
      if {[$slice getOrient] eq "R0"} {
        set x [expr {[$slice_box xMax] + $gap}]
      } else {
        set x [expr {[$slice_box xMin] - $gap - [[$register getMaster] getWidth]}]
      }
      $register setLocation $x $y
      incr pin_registers
    }
  }
}
# Likewise a spine register that drives one slice input alone, through buffers and inverters, is
# put beside that pin when the placer left it more than 100 um away. Those are control registers,
# such as a slice's load valid, that the placer pulls towards the spine logic they also drive, and
# their wire took all but 4 ps of the slice's input budget. Moving every such register, 1,572 of
# them, crowded the slice edges so that detailed routing did not converge. Registers that feed
# several slices stay where the placer put them.
set far_register [ord::microns_to_dbu 100]
set driver_registers {}
foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock]} continue
  set slice_box [$slice getBBox]
  foreach iterm [$slice getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    set register NULL
    set buffers {}
    set inverters {}
    while {$register eq "NULL" && [llength [$net getBTerms]] == 0} {
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver $pin
        }
      }
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isSequential]} {
        set register $cell
      } elseif {[regexp {^(BUFx|INVx)} [$master getName]]} {
        if {[regexp {^BUFx} [$master getName]]} {
          lappend buffers [$cell getName]
        } else {
          lappend inverters $cell
        }
        set net [[$cell findITerm A] getNet]
      } else {
        break
      }
    }
    if {$register eq "NULL"} continue
    dict lappend driver_registers [$register getName] [list $slice $iterm $buffers $inverters]
  }
}
set moved_drivers 0
dict for {name uses} $driver_registers {
  if {[llength $uses] != 1} continue
  lassign [lindex $uses 0] slice iterm buffers inverters
  set slice_box [$slice getBBox]
  set pin_box [$iterm getBBox]
  set register_box [[$block findInst $name] getBBox]
  set distance [expr {abs([$register_box xMin] - [$pin_box xMin]) + abs([$register_box yMin] - [$pin_box yMin])}]
  if {$distance <= $far_register} continue
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [ord::microns_to_dbu [expr {$slice_halo + 0.5}]]
  foreach cell [concat [list [$block findInst $name]] $inverters] {
    if {[$slice getOrient] eq "R0"} {
      set x [expr {[$slice_box xMax] + $gap}]
    } else {
      set x [expr {[$slice_box xMin] - $gap - [[$cell getMaster] getWidth]}]
    }
    $cell setLocation $x $y
  }
  lappend pin_buffers {*}$buffers
  incr moved_drivers
}
puts "place: $moved_drivers registers put beside the distant slice input pins that they alone drive"

if {[llength $pin_buffers]} {
  remove_buffers {*}$pin_buffers
}
puts "place: [llength $pin_buffers] buffers taken out between slice pins and their registers"
puts "place: $pin_registers registers put beside the slice pins that drive them"
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -skip_buffer_removal
detailed_placement
check_placement -verbose

# functional timing at the slow corner
set ::env(SDC_MODE) func
read_sdc $sdc
set_clock_latency [expr {-$slice_insertion}] [get_pins u_slice*/clk]
estimate_parasitics -placement
report_stage_timing 3_place
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  -fields {slew cap fanout} > $out/reports/3_place.slow.rpt
set enable_buffers 0
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set widest 0
while {[llength $enable_nets]} {
  set enable_nets [lassign $enable_nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr enable_buffers
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend enable_nets [$pin getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set report [open $out/reports/3_place.scan.rpt a]
puts $report "scan_en tree: $enable_buffers buffers, largest fanout $widest"
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/3_place.electrical.rpt

# worst setup ends by the RTL instance that holds them
proc instance_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(.*)/[^/]+$} $name -> inst]} {
    if {[regexp {^(.*)[./][^./]*$} $inst -> parent]} {
      return $parent
    }
    return $inst
  }
  return "port $name"
}
set worst {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 20 -sort_by_slack] {
  lappend worst [list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint]]
}
set report [open $out/reports/3_place.modules.rpt w]
puts $report [format "%9s  %-24s %-24s %s" slack from to endpoint]
foreach entry [lrange [lsort -real -index 0 $worst] 0 19] {
  lassign $entry slack from to
  puts $report [format "%9.1f  %-24s %-24s %s" $slack [instance_of $from] [instance_of $to] [get_full_name $to]]
}
close $report

# utilization of the rows that the slices leave
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set report [open $out/reports/3_place.utilization.rpt w]
puts $report [format "die %.3f x %.3f um" [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}]]
puts $report [format "rows %.0f um2, spine cells and taps %.0f um2, utilization %.1f%%" \
  [expr {$row_area / $micron / $micron}] [expr {$cell_area / $micron / $micron}] [expr {100 * $cell_area / $row_area}]]
close $report

save_stage 3_place
write_gate_report 3_place
