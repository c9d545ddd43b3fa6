# times in ps, loads in fF

# mode
set mode func
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift merged}} {
  error "rsu.sdc: unknown mode $mode"
}

# clocks
set core_period 909
set bus_period 5000
if {$mode eq "shift"} {
  set core_period 10000
  set bus_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $bus_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan enable
if {$mode eq "func"} {
  # scan_en is low in functional operation
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # scan_en is high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
}

# port electrical
if {![info exists timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# core reset
# rst_n may assert at any time and meets only the first stage of its synchronizer, but it is timed
# like the other north inputs to keep that wire short.
set_input_delay {*}$core -max 450 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# window load
set window_in [get_ports {win_valid win_data[*] win_last}]
set_input_delay {*}$core -max 450 $window_in
set_input_delay {*}$core -min 0 $window_in
set_output_delay {*}$core -max 450 [get_ports win_ready]
set_output_delay {*}$core -min 0 [get_ports win_ready]

# solver
set solver_out [get_ports {sol_valid sol_data[*] sol_last}]
set_input_delay {*}$core -max 450 [get_ports sol_ready]
set_input_delay {*}$core -min 0 [get_ports sol_ready]
set_output_delay {*}$core -max 450 $solver_out
set_output_delay {*}$core -min 0 $solver_out

# sample ports
set sample_out [get_ports {smp*_req_valid smp*_req[*]}]
set sample_in [get_ports {smp*_rsp[*]}]
set_output_delay {*}$core -max 330 $sample_out
set_output_delay {*}$core -min 0 $sample_out
set_input_delay {*}$core -max 360 $sample_in
set_input_delay {*}$core -min 0 $sample_in

# scan, on the north edge beside the window port
# Bits 34:0 shift on clk and bit 35 on pclk. The budgets are what the chain ends get in shift.
set scan_core_in [get_ports scan_en]
set scan_core_out {}
for {set bit 0} {$bit < 35} {incr bit} {
  lappend scan_core_in [get_ports "scan_in\[$bit\]"]
  lappend scan_core_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 450 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 450 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$bus -max 2500 [get_ports {scan_in[35]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$bus -max 2500 [get_ports {scan_out[35]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[35]}]

set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
if {$mode eq "func"} {
  # With scan_en held low every scan flop takes D, so nothing that enters at scan_in reaches a
  # register. Only the setup check goes, and the hold check of the port stays.
  set_false_path -setup -from $scan_in
  # The last flop of each chain is a functional register, but scan_out has no meaning in functional
  # operation and no functional budget. Only the setup check goes, and the hold check stays.
  set_false_path -setup -to $scan_out
} elseif {$mode eq "merged"} {
  # The flow times one merged mode with scan_en free. Scan ports carry data only in shift, where
  # both clocks run at 10 ns, so their paths take that period here in place of the functional
  # clock. Their hold checks are unchanged, so hold is still repaired.
  set_max_delay 10000 -from [get_ports scan_en]
  set_max_delay 10000 -from $scan_in
  set_max_delay 10000 -to $scan_out
}

# apb, against pclk
set apb_in [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$bus -max 2500 $apb_in
set_input_delay {*}$bus -min 0 $apb_in
set_output_delay {*}$bus -max 2500 $apb_out
set_output_delay {*}$bus -min 0 $apb_out

# Every path between pclk and clk ends on an rsu_sync2 first stage, or on an APB address, data or
# result word that stays held while the handshake crosses two synchronizer stages. These paths are
# bounded to one core period, which is shorter than that hold time, and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# presetn also reaches the clk half of the handshake through rsu_sync2. Its 2.5 ns input delay
# counts into that bound, so the bound from the port is the input delay plus one core period.
set_max_delay [expr {2500 + $core_period}] -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
