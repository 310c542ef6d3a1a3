# rou_top, functional mode (times in ps, capacitance in fF)

# Speed grade
# A grade's own file, read ahead of this one, sets the period and the port budgets. Without it they are the
# 900 MHz grade's.
if {![info exists ::grade_core_period]} {
    set ::grade_core_period 1111
    set ::grade_completion_budget 555
    set ::grade_dispatch_budget 445
    set ::grade_release_budget 500
    set ::grade_test_budget 445
}

# core_clk
create_clock -name core_clk -period $::grade_core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Test controls
# Scan is off in this mode, and the clock mux of the register port selects cfg_clk. A layout run that sets
# LAYOUT_TEST_PINS_FREE leaves both pins free, so that shift paths get their hold repair.
if {![info exists ::env(LAYOUT_TEST_PINS_FREE)]} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The descriptor SRAMs have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Completion ports
set completion_inputs [get_ports {cmp*_valid cmp*_data[*]}]
set_input_delay {*}$core_outside -max $::grade_completion_budget $completion_inputs
set_input_delay {*}$core_outside -min 0 $completion_inputs
set_output_delay {*}$core_outside -max $::grade_completion_budget [get_ports cmp*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmp*_ready]

# Dispatch port
set dispatch_inputs [get_ports {disp_valid disp_data[*]}]
set dispatch_outputs [get_ports {disp_ready disp_tag_valid disp_tag[*]}]
set_input_delay {*}$core_outside -max $::grade_dispatch_budget $dispatch_inputs
set_input_delay {*}$core_outside -min 0 $dispatch_inputs
set_output_delay {*}$core_outside -max $::grade_dispatch_budget $dispatch_outputs
set_output_delay {*}$core_outside -min 0 $dispatch_outputs

# Release port
set release_outputs [get_ports {rel_valid rel_data[*] rel_info[*]}]
set_input_delay {*}$core_outside -max $::grade_release_budget [get_ports rel_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rel_ready]
set_output_delay {*}$core_outside -max $::grade_release_budget $release_outputs
set_output_delay {*}$core_outside -min 0 $release_outputs

# Register port
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 4000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# Resets
# Both pins are asynchronous. Their delay is bounded below, and the zero input delay only names each one's clock.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max $::grade_test_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $::grade_test_budget [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]

# Clock crossing
# The register port crosses by a four-phase handshake through two-flop synchronizers, with address and data held
# while the request is high. Each direction is bounded to 1 ns of data delay instead of a cycle of either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Reset pins
# Both resets assert asynchronously at the synchronizers and at the ready and acknowledge gates, and release through
# the synchronizers, so their pin paths are bounded to 1 ns rather than timed to a clock edge.
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
