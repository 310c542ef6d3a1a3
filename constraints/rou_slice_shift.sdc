# rou_slice, scan shift (times in ps, loads in fF)

# core_clk at 100 MHz for shift
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Shift holds scan enable and test mode high, which opens every clock gate
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Port drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival, 4 ns outside the slice as at
# the top's own test ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Other inputs and outputs still toggle while the chains shift
set_input_delay {*}$outside -max 4000 [get_ports {cin_valid cin_data[*] new_valid new_parent[*] new_flow[*] new_count[*] srel_credit tmo_tick core_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cin_valid cin_data[*] new_valid new_parent[*] new_flow[*] new_count[*] srel_credit tmo_tick core_rst_n}]
set_output_delay {*}$outside -max 4000 [get_ports {cin_credit new_credit srel_valid srel_parent[*] srel_handles[*] srel_info[*] err_valid err_cause[*] err_parent[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cin_credit new_credit srel_valid srel_parent[*] srel_handles[*] srel_info[*] err_valid err_cause[*] err_parent[*]}]
