# Sardoal-CDP timing constraints

# Pick the mode
# The layout flow reads this file with no mode set. It then times the functional
# clocks with scan_en and test_mode left free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set cdp_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set cdp_mode $::env(SIGNOFF_MODE)
} else {
  set cdp_mode flow
}
if {$cdp_mode ni {flow func shift capture}} {
  error "unknown timing mode $cdp_mode"
}
set cdp_test [expr {$cdp_mode in {shift capture}}]

# Core clock
set clk_period [expr {$cdp_test ? 40.0 : 7.35}]
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock
set pclk_period [expr {$cdp_test ? 40.0 : 20.0}]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Margins on both clocks
set_clock_uncertainty -setup 0.22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.04 [get_clocks {clk pclk}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_transition 1.0 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Test controls
# Functional mode holds scan and test control inactive.
if {$cdp_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode selects the scan data input of every scanned register and opens the clock gates.
if {$cdp_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}
# Capture mode loads functional data with the clock gates open and the resets taken from the ports.
if {$cdp_mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Scan enable in the layout flow
# Left free of case analysis, scan_en reaches every scan flop and clock gate, so
# its tree is timed as if it switched with the clock edge. test_mode stays
# untimed because it only selects the static test setup.
if {$cdp_mode eq "flow"} {
  set_input_delay 0.0 -clock clk -add_delay [get_ports scan_en]
  set_input_delay 0.0 -clock pclk -add_delay [get_ports scan_en]
}

# Reference edges for port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Sampler words
# The sampler launches each word on its word clock, and that clock drives the clk pin
# across the notch. The words are therefore timed from the clock at the clk pin, with
# no reference pin: the block's own insertion delay counts against hold at the pin
# registers, and their delay cells inside the block make it up.
set smp_ports [get_ports smp_word*]
set_input_delay -clock clk -max 3.3 $smp_ports
set_input_delay -clock clk -min 0.0 $smp_ports

# Record and trigger interface
set record_inputs [get_ports {single_ready coinc_ready}]
set_input_delay {*}$core_edge -max 3.7 $record_inputs
set_input_delay {*}$core_edge -min 0.0 $record_inputs
set record_outputs [get_ports {single_valid single_data* coinc_valid coinc_data* trig_vec*}]
set_output_delay {*}$core_edge -max 3.7 $record_outputs
set_output_delay {*}$core_edge -min 0.0 $record_outputs

# APB
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$apb_edge -max 8.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb_edge -max 8.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Scan chains
# Chains 0 to 6 shift on clk and chain 7 on pclk. The tester's budget of 10 ns holds
# at the test clocks, and in functional mode the scan pins take the budget of the
# other ports on their clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {$cdp_test ? 10.0 : 3.7}]
set apb_scan_budget [expr {$cdp_test ? 10.0 : 8.0}]
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]

# Core reset
# rst_n is asserted asynchronously and released through u_rst_sync_core, so only its delay is bounded.
set_max_delay 7.35 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock at the pin, so no hold check applies to it.
set_false_path -hold -from [get_ports rst_n]

# APB reset
# presetn is asserted asynchronously and released through u_rst_sync_apb, so only its delay is bounded.
set_max_delay 7.35 -ignore_clock_latency -from [get_ports presetn]
# presetn has no clock at the pin, so no hold check applies to it.
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The request level enters u_sync_req and the held address and write data are read only after it, so each arrives within one core period.
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and core-in-reset levels enter their synchronizers and the held read data is read only after the acknowledge, so one core period bounds them.
set_max_delay 7.35 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The two clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
