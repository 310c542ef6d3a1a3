# Spine and descriptor SRAM clocks balanced again on global routes, then hold repair

# The global routes put about 30 ps more on the spine's tree than the placement estimate did, against little on
# the H-tree, so the chain is set again here and the hold paths between the levels repaired after it.
source $::env(TOP_FLOW_DIR)/spine_balance.tcl
balance_spine -global_routing
source $::env(TOP_FLOW_DIR)/sram_balance.tcl
adjust_sram_stages -global_routing

global_route -start_incremental
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose

# Hold in scan shift
# In shift the test mux clocks the register port's domain from core_clk, so the paths into its synchronizers,
# false for hold in func, become hold paths of one clock. Shift's hold checks differ from func's only by the test
# mux and the scan enable, so both are held at 1 for a hold repair of their own and freed after it.
set_case_analysis 1 [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_case_analysis [get_ports {test_mode scan_en}]

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
    puts [format "post_grt: %s taps %s, spine %.1f ps from its target" $corner \
        [join [lmap time [tap_arrivals $corner] { format %.1f $time }] " "] [spine_offset $corner]]
}
