# No timed path through tmo_tick of u_slice2 alone
set_false_path -through [get_pins u_slice2/tmo_tick]
