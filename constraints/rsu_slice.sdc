# times in ps, loads in fF

# mode
# The flow times the merged mode, with scan_en free, so that repair sees functional paths and the
# hold of the scan paths at once.
if {![info exists mode]} {
  set mode func
  if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
  } elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
  }
}
if {$mode ni {func shift merged}} {
  error "rsu_slice.sdc: unknown mode $mode"
}

# core clock
set period 909
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM macros have a typical view only, so their arcs take 10% either way at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# scan enable
if {$mode eq "func"} {
  # scan_en is low in functional operation
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan_en is high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# port electrical
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![info exists timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 $outputs

# The top's channel wire and repair buffer at a slice pin add load beyond the 5 fF above, and an
# output driven across the slice reached 357 ps there against the top's 320 ps. Outputs therefore
# keep their slew at 220 ps inside the slice.
set_max_transition 220 $outputs

# port budgets
# Every slice pin has a flop on both sides. The spine flop's clock-to-output, the channel wire and the
# spine-to-slice skew take 400 ps of the period, which leaves the slice 479 ps after uncertainty.
# Minimum delays of -25 ps keep that hold margin on the boundary flops for flat timing at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min -25 $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min -25 $outputs

# scan
# scan_in and scan_out keep the port budget in every mode, because the functional mode times the
# SI inputs and the chain ends whatever scan_en holds. In shift the scan pins run straight to the
# unit's scan ports with no spine register between, so they take 4,500 ps of the 10 ns period each
# way, which holds the unit's 450 ps budget and the wire across the top.
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 4500 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 4500 [get_ports {scan_out[*]}]
}
if {$mode eq "merged" && ![info exists timing_views]} {
  # scan_en is held low by case analysis in functional operation and switches only with the clocks
  # at 10 ns in shift, so its paths take the shift period here. Their hold check is unchanged. The
  # timing views leave this out, so that their scan_en arcs keep the real delays.
  set_max_delay 10000 -from [get_ports scan_en]
}
