# No timed path through tmo_tick of any slice
set_false_path -through [get_pins u_slice*/tmo_tick]
