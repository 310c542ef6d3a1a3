# The router's own netlist update (laypnr's update_netlist): registers, blocks and ports take the signals of the
# target netlist, every cell that still serves stays, and new cells get a place nearby that is not yet legal
proc eco_update_netlist {netlist} {
    update_netlist $netlist
}
