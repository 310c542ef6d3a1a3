# Slow driver of new_valid into u_slice2
set port_net [get_nets -of_objects [get_pins u_slice2/new_valid]]
set port_driver [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == output"]]
set_timing_derate -cell_delay -late 20.0 $port_driver
