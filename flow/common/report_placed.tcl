# Setup and hold of the placed level at the slow corner, worst paths in full

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_9_placed_timing.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
