# Abstract LEF and one corner's Liberty of a level, placed or routed

# One corner only, and an SDC without driving cells: with several corners
# loaded every view takes the slow clock-to-output, and a driving cell on
# the clock port would count into every arc.
# ABSTRACT_DB names the database (default: the placed one). With
# ABSTRACT_SPEF, the extracted parasitics are read and the clocks are
# propagated through the built tree, so that the views carry the level's own
# clock latency; the mean latency at its registers is written beside them,
# for the top's tree to be balanced against.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(ABSTRACT_DB)] && $::env(ABSTRACT_DB) ne ""} {
    read_db $::env(ABSTRACT_DB)
} else {
    read_db $::env(RESULTS_DIR)/3_place.odb
}
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(ABSTRACT_SPEF)
} else {
    estimate_parasitics -placement
}

set name $::env(DESIGN_NAME)
set corner $::env(ABSTRACT_CORNER)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
write_timing_model -library_name ${name}_$corner $::env(ABSTRACT_DIR)/${name}_$corner.lib

if {$routed} {
    # Mean clock arrival at the registers, from the clock pin, in the
    # libraries' time unit (ps)
    source /opt/signoff/sdc.tcl
    set file [open $::env(ABSTRACT_DIR)/${name}_latency_$corner.txt w]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set latency [mean_clock_arrival $clock_name]
        puts $file [format "%s %.2f" $clock_name $latency]
        puts [format "views: %s mean register clock latency %.1f at %s" $clock_name $latency $corner]
    }
    close $file
}
