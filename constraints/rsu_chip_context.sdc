# times in ps, loads in fF

# The session sets unit_insertion(clk) and unit_insertion(pclk) to the least and greatest rising
# insertion that the unit's view of its corner gives at the first slew index.
foreach clock {clk pclk} {
  if {![info exists ::unit_insertion($clock)] || [llength $::unit_insertion($clock)] != 2} {
    error "rsu_chip_context.sdc: no unit insertion for $clock"
  }
}

# clocks
# A clock that reaches registers on another edge of the unit has a chip port of its own there
# (clk_south, pclk_north). It is the same ideal clock.
create_clock -name clk -period 909 [get_ports {clk clk_*}]
create_clock -name pclk -period 5000 [get_ports {pclk pclk_*}]
set_clock_groups -asynchronous -group clk -group pclk
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan
set_case_analysis 0 [get_ports scan_en]
# scan_out has no meaning in functional operation. The unit's own constraints drop its setup check
# and keep its hold check, which the view can't carry, so the same is done here.
set_false_path -setup -through [get_pins {u_rsu/scan_out[*]}]

# unit clock pins
# Under ideal clocks the timer takes the view's own clock_tree_path off the unit's clock pin, so
# that the unit's registers, not its pin, stand on the ideal edge. The view's arcs count from the
# pin, and the chip balances the insertion itself, so the same figures are put back here.
foreach clock {clk pclk} {
  lassign $::unit_insertion($clock) least greatest
  set_clock_latency -min $least [get_pins u_rsu/$clock]
  set_clock_latency -max $greatest [get_pins u_rsu/$clock]
}

# chip registers at the unit's mean insertion
foreach clock {clk pclk} {
  lassign $::unit_insertion($clock) least greatest
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match u_rsu/* [get_full_name $pin]]} {
      lappend sinks $pin
    }
  }
  set_clock_latency [expr {($least + $greatest) / 2.0}] $sinks
}
