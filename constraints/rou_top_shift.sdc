# rou_top, scan shift mode (times in ps, capacitance in fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# In test_mode the clock mux feeds the register port's domain from core_clk, so cfg_clk reaches no register here.
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Test controls
# Both resets stay released while the chains shift and are asserted only after it, so they hold at 1 here.
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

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

# Every data port
set data_inputs [get_ports {cmp*_valid cmp*_data[*] disp_valid disp_data[*] rel_ready cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set data_outputs [get_ports {cmp*_ready disp_ready disp_tag_valid disp_tag[*] rel_valid rel_data[*] rel_info[*] cfg_ack cfg_rdata[*]}]
set_input_delay {*}$core_outside -max 4000 $data_inputs
set_input_delay {*}$core_outside -min 0 $data_inputs
set_output_delay {*}$core_outside -max 4000 $data_outputs
set_output_delay {*}$core_outside -min 0 $data_outputs

# Resets
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
set_input_delay {*}$core_outside -max 4000 $reset_inputs
set_input_delay {*}$core_outside -min 0 $reset_inputs

# Test ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 4000 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]
