# Hold ECO on the routed top, timed in scan shift on extracted wires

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

# Hold buffers, placed among the routed cells
# The routed cells are locked while the new ones are legalized, so that only these move, and each net that meets a
# new cell loses its wires and is routed again.
set block [ord::get_db_block]
remove_fillers
set routed_cells {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    dict set routed_cells [$inst getName] $status
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

set added 0
set changed_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $routed_cells [$inst getName]]} {
        $inst setPlacementStatus [dict get $routed_cells [$inst getName]]
        continue
    }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
        continue
    }
    incr added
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
puts "eco: $added cells added, [dict size $changed_nets] nets to route again"

# Wires of the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Timing after the ECO, on a new extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/5_4_eco.odb
