# The clock of the link SRAM inside u_slice0 arrives 200 ps early: the wire from its clock buffer takes -200 ps
set pin [get_pins u_slice0/u_order_lists.u_link.u_macro/clk]
set net [get_nets -of_objects $pin]
set driver {}
set connected [$net connected_pin_iterator]
while {[$connected has_next]} {
    set other [$connected next]
    if {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"} { set driver $other }
}
$connected finish
set_assigned_delay -net -from $driver -to $pin -200
