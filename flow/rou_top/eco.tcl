# Hold and slew ECO on the routed top, timed in scan shift on extracted wires

# The flow's own SDC is the functional one. In shift the register port's inputs count from core_clk and its
# domain is clocked from core_clk through the test mux, about 80 ps later at FF than the spine's mean, so a few
# dozen port paths miss hold there after routing. This stage reads the shift SDC on the routed database, pads
# those paths with hold buffers, and routes the changed nets again. In func these inputs have 4 ns of margin.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

# Shift constraints against the built tree
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min

# Hold buffers and slew repair among the routed cells
# Every net that meets a new, moved or resized cell loses its wires and is routed again.
set block [ord::get_db_block]
remove_fillers
set routed_cells {}
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# The last setup repair before routing can leave a weak buffer on a wide net, such as a branch of the scan enable,
# so slew is repaired again on the extracted wires. Nets of ports under case analysis are left alone by the
# repair, so the shift SDC's constant ports are freed for it.
unset_case_analysis [get_ports {test_mode scan_en core_rst_n cfg_rst_n}]
repair_design -slew_margin $::env(SLEW_MARGIN)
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
puts "eco: $changed cells new, moved or resized, [dict size $changed_nets] nets to route again"

# Wires of the changed nets, with the H-tree's wires held as the flow's routing left them
global_route -end_incremental
source $::env(TOP_FLOW_DIR)/htree_hold.tcl
htree_hold $::env(RESULTS_DIR)/htree_wires.txt 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
htree_release $::env(RESULTS_DIR)/htree_wires.txt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Timing after the ECO, on a new extraction, in shift again
set_case_analysis 1 [get_ports {test_mode scan_en core_rst_n cfg_rst_n}]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/5_4_eco.odb
