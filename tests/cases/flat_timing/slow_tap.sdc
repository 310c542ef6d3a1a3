# Slow driver of the tap of u_slice2
set tap_net [get_nets -of_objects [get_pins u_slice2/core_clk]]
set tap_driver [get_cells -of_objects [get_pins -of_objects $tap_net -filter "direction == output"]]
set_timing_derate -cell_delay -early 3.0 $tap_driver
set_timing_derate -cell_delay -late 3.0 $tap_driver
