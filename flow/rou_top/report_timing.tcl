# Placed timing of rou_top at the slow corner

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_units
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Endpoints of each clock group, for the group's own negative total
report_checks -path_delay max -path_group core_clk -group_path_count 100000 -endpoint_path_count 1 -format end
