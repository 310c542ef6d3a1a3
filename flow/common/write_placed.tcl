# DEF and netlist of the placed level, for sign-off's early run and the equivalence check
# Tap cells have no logic and no timing view, so the netlist leaves them out.

read_db $::env(RESULTS_DIR)/3_place.odb
set name $::env(DESIGN_NAME)
write_def $::env(PLACED_DIR)/${name}_placed.def

set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] && $master ni $physical_only} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $::env(PLACED_DIR)/${name}_placed.v
