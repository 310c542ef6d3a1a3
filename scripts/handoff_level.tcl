# One routed level at one corner: its own port and clock figures and, where asked, its timing view and abstract

source [file join [file dirname [info script]] handoff_common.tcl]

# Settings
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set figures_file $::env(HANDOFF_FIGURES)
set reference_file $::env(HANDOFF_REFERENCE)
set views_dir [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : ""}]
set block_libs [expr {[info exists ::env(HANDOFF_BLOCK_LIBS)] ? $::env(HANDOFF_BLOCK_LIBS) : ""}]
foreach path [concat [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] $block_libs] {
    if {![file readable $path]} { error "$path is missing" }
}

# Libraries and layout
read_corner_libraries $corner
foreach path $block_libs {
    read_liberty $path
}
read_db $::env(HANDOFF_DB)

# Parasitics, then constraints behind the built tree
# The parasitics come first, so that the port budgets take their reference register from the extracted clock
# arrivals, as sign-off does.
with_output_to_variable spef_messages [list read_spef $::env(HANDOFF_SPEF)]
set spef_warnings [lsearch -all -inline -regexp [split $spef_messages "\n"] {(?i)warning}]
if {[llength $spef_warnings]} { error "read_spef: [lindex $spef_warnings 0]" }
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Port figures
set channel [open $figures_file w]
puts $channel "# $design $corner layout"
write_group_slacks $channel $design

# Again without clock reconvergence credit. A view cannot give that credit, since the chip meets its port paths
# at the block's clock pin, so this set is the one that the view must reproduce.
sta::set_crpr_enabled 0
write_group_slacks $channel $design _no_crpr
sta::set_crpr_enabled 1

# Reference registers of the port budgets
# Their early and late clock arrivals place the outside clock in the view's own session.
set reference [open $reference_file w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [lindex [at_mean_arrival $name] end]
    if {[llength $pin] != 1 || [catch {get_full_name $pin}]} { error "no reference register for $name" }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $reference [format "%s %.3f %.3f %s" $name $early $late [get_full_name $pin]]
}
close $reference

# Views
if {$views_dir ne ""} {
    file mkdir $views_dir
    write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
    set latency [open $views_dir/${design}_latency_$corner.txt w]
    foreach clock [all_clocks] {
        puts $latency [format "%s %.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
    }
    close $latency
    if {[info exists ::env(HANDOFF_ABSTRACT)] && $::env(HANDOFF_ABSTRACT) ne ""} {
        write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
    }
}

# Clock figures without derates
# The views carry the derates in their setup and hold arcs, while their clock-to-output arcs and clock tree
# paths leave them out. The chip's own derates apply to those, so the latency is compared without derates here.
set_timing_derate -cell_delay -early 1.0
set_timing_derate -cell_delay -late 1.0
set_timing_derate -net_delay -early 1.0
set_timing_derate -net_delay -late 1.0
write_clock_latency $channel
close $channel
puts "handoff: $design $corner layout figures in $figures_file"
