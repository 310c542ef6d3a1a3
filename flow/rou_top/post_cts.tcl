# H-tree, spine balanced to the slices, descriptor SRAM clocks balanced to the registers, tap report, then the
# port budgets and repair

source $::env(TOP_FLOW_DIR)/htree.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

source $::env(TOP_FLOW_DIR)/spine_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_spine -placement

# Descriptor SRAM clocks from the spine's tree, ahead of the registers' latency
source $::env(TOP_FLOW_DIR)/sram_balance.tcl
hang_srams_on_tree
global_connect
detailed_placement
estimate_parasitics -placement
adjust_sram_stages -placement

# Tap arrivals
# The H-tree's own report: the arrival at each slice clock pin at both corners, from placement estimates. The
# routed figures come from the extracted layout.
set report [open $::env(REPORTS_DIR)/htree_taps.txt w]
foreach corner {slow fast} {
    set taps [tap_arrivals $corner]
    set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    set line [format "%-5s taps %s  spread %.1f ps  spine %.1f ps from target" $corner \
        [join [lmap slice $::htree_taps time $taps { format "%s %.1f" $slice $time }] ", "] $spread \
        [spine_offset $corner]]
    puts $report $line
    puts "post_cts: $line"
}
close $report

source [file join $::env(TOP_FLOW_DIR) .. common spare_protect.tcl]

# Port budgets against the built tree
# SDC_FILE is unset in this stage, so the constraints come under their own name. The SDC's create_clock makes the
# clock ideal again.
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
