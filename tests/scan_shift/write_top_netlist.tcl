# Placed top netlist, written from the placed DEF

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Tap cells carry no logic
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] && $master ni $physical_only} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
