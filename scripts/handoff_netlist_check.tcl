# Final netlist of a level linked from the hand-off files, with the level's SDC of one mode read against it

source [file join [file dirname [info script]] handoff_common.tcl]

set design $::env(HANDOFF_DESIGN)
set netlists $::env(HANDOFF_NETLISTS)
set sdc_file $::env(HANDOFF_SDC)
foreach path [concat $netlists [list $sdc_file]] {
    if {![file readable $path]} { error "$path is missing" }
}
set failures 0

# Netlists, linked with the cell and SRAM libraries of the slow corner
read_corner_libraries SS
foreach path $netlists {
    read_verilog $path
}
link_design $design

# Every leaf instance has a library cell
set leaves 0
set unbound {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {![llength [get_lib_cells -quiet -of_objects $cell]]} { lappend unbound [get_full_name $cell] }
}
if {[llength $unbound]} {
    puts "netlist: [llength $unbound] instances without a library cell, such as [lrange $unbound 0 4]"
    incr failures
}
puts "netlist: $design links with $leaves leaf instances"

# Constraints, whose every name must match the netlist
with_output_to_variable messages [list read_sdc $sdc_file]
set complaints [lsearch -all -inline -regexp [split $messages "\n"] {(?i)warning|error}]
foreach line [lrange $complaints 0 4] {
    puts "netlist: $line"
}
if {[llength $complaints]} { incr failures }
puts "netlist: [file tail $sdc_file] read with [llength $complaints] warnings"

puts "netlist: $design verdict [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} { exit 1 }
