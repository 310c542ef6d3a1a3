# rou_slice, functional mode (times in ps, loads in fF)

# Speed grade
# A grade's own file, read ahead of this one, sets the period and the port budget. Without it they are the
# 900 MHz grade's.
if {![info exists ::grade_core_period]} {
    set ::grade_core_period 1111
    set ::grade_slice_port 600
}

# core_clk
create_clock -name core_clk -period $::grade_core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# Scan and test pins are held off in functional mode. The layout flow sets
# LAYOUT_TEST_PINS_FREE to leave them free, so that the shift paths keep
# their hold repair.
if {![info exists ::env(LAYOUT_TEST_PINS_FREE)]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Port drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival at the slice's registers.
# Every slice port is registered on both sides, and the top's flop, its
# channel wire and one repeater take 600 ps of the 900 MHz cycle (540 ps at
# 1.0 GHz).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Completion intake, parent create, release credit, timeout tick, reset
set_input_delay {*}$outside -max $::grade_slice_port [get_ports {cin_valid cin_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cin_valid cin_data[*]}]
set_input_delay {*}$outside -max $::grade_slice_port [get_ports {new_valid new_parent[*] new_flow[*] new_count[*]}]
set_input_delay {*}$outside -min 0 [get_ports {new_valid new_parent[*] new_flow[*] new_count[*]}]
set_input_delay {*}$outside -max $::grade_slice_port [get_ports {srel_credit tmo_tick core_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {srel_credit tmo_tick core_rst_n}]

# Credits, release requests and errors
set_output_delay {*}$outside -max $::grade_slice_port [get_ports {cin_credit new_credit}]
set_output_delay {*}$outside -min 0 [get_ports {cin_credit new_credit}]
set_output_delay {*}$outside -max $::grade_slice_port [get_ports {srel_valid srel_parent[*] srel_handles[*] srel_info[*]}]
set_output_delay {*}$outside -min 0 [get_ports {srel_valid srel_parent[*] srel_handles[*] srel_info[*]}]
set_output_delay {*}$outside -max $::grade_slice_port [get_ports {err_valid err_cause[*] err_parent[*]}]
set_output_delay {*}$outside -min 0 [get_ports {err_valid err_cause[*] err_parent[*]}]

# Test ports, with the same budget as the data ports
set_input_delay {*}$outside -max $::grade_slice_port [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $::grade_slice_port [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
