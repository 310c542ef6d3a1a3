# Power recovery on the routed slice, on extracted wires
#
# After the tree the slice's setup is repaired to 50 ps, and the routed slice keeps about 85 ps on its worst
# path. Here the cells on paths with more setup slack than RECOVER_SETUP_MARGIN at SS, in func with scan off as
# sign-off times it, are downsized or moved to a higher threshold voltage; hold is then repaired again in func
# with the test pins free, as the flow repairs it, and the changed nets are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_recover_before.spef
read_spef $::env(RESULTS_DIR)/5_4_recover_before.spef

set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
remove_fillers
set routed_cells {}
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

set_case_analysis 0 [get_ports {test_mode scan_en}]
report_worst_slack -max
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN) -verbose
report_worst_slack -max
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

set changed 0
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "recover: $changed cells new, moved or resized, [dict size $changed_nets] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_recover_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_recover_after.spef
read_spef $::env(RESULTS_DIR)/5_4_recover_after.spef
report_worst_slack -min
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_worst_slack -max
write_db $::env(RESULTS_DIR)/5_4_recover.odb
