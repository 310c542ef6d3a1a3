# A level's timing view as the chip sees it: the view in a wrapper, under the level's own port constraints

source [file join [file dirname [info script]] handoff_common.tcl]

# Settings
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_LIB)
set figures_file $::env(HANDOFF_FIGURES)
foreach path [list $view $::env(HANDOFF_WRAPPER) $::env(HANDOFF_SDC) $::env(HANDOFF_REFERENCE)] {
    if {![file readable $path]} { error "$path is missing" }
}

# Reference registers of the layout session: clock, early and late arrival
set reference_file [open $::env(HANDOFF_REFERENCE)]
foreach line [split [string trim [read $reference_file]] "\n"] {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
        error "unparsed reference line: $line"
    }
    set reference([lindex $line 0]) [lrange $line 1 2]
}
close $reference_file

# Libraries and wrapper
read_corner_libraries $corner
read_liberty $view
read_verilog $::env(HANDOFF_WRAPPER)
link_design ${design}_chip
if {[get_name [get_lib_cells -of_objects [get_cells u_block]]] ne $design} { error "u_block is not $design" }
set block_pins [llength [get_pins -of_objects [get_cells u_block]]]
set wrapper_ports [llength [get_ports *]]
if {$block_pins != $wrapper_ports} { error "the view gives u_block $block_pins pins for $wrapper_ports ports" }

# Outside clocks
# In the level's own session each port budget counts from the clock arrival at a reference register near the
# mean. Here the block's clock pin is reached at once, so the budgets count from a virtual clock of the same
# period whose ideal latency is that register's early and late arrival, with the real clock's uncertainty.
set sdc_text [read [set sdc_file [open $::env(HANDOFF_SDC)]]]
close $sdc_file
set uncertainty {}
foreach line [split $sdc_text "\n"] {
    if {![regexp {^\s*set_clock_uncertainty\M} $line]} continue
    if {![regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[get_clocks\s+(\w+)\]\s*$} $line -> check value clock]} {
        error "unparsed uncertainty line: $line"
    }
    dict set uncertainty $clock $check $value
}

proc at_mean_arrival {clock} {
    set outside ${clock}_outside
    if {![llength [get_clocks -quiet $outside]]} {
        if {![info exists ::reference($clock)]} { error "no reference register for $clock" }
        create_clock -name $outside -period [get_property [get_clocks $clock] period]
        set_clock_latency -min [lindex $::reference($clock) 0] [get_clocks $outside]
        set_clock_latency -max [lindex $::reference($clock) 1] [get_clocks $outside]
        dict for {check value} [dict get $::uncertainty $clock] {
            set_clock_uncertainty -$check $value [get_clocks $outside]
        }
    }
    return [list -clock $outside]
}

# Constraints
# The level's SDC is read as it is, less the source line of the mean arrival procedures, whose own
# at_mean_arrival would measure inside the block.
set chip_sdc [file rootname $figures_file].sdc
set dropped_lines [regexp -all -line {^\s*source\s+\S*/sdc\.tcl\s*$} $sdc_text]
regsub -all -line {^\s*source\s+\S*/sdc\.tcl\s*$} $sdc_text "# (mean arrival procedures left out)" sdc_text
set chip_file [open $chip_sdc w]
puts -nonewline $chip_file $sdc_text
close $chip_file
read_sdc $chip_sdc
puts "handoff: $dropped_lines source line(s) of the mean arrival procedures left out of $::env(HANDOFF_SDC)"

foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Figures
set channel [open $figures_file w]
puts $channel "# $design $corner view [file tail $view]"
write_group_slacks $channel $design
write_clock_latency $channel
close $channel
puts "handoff: $design $corner view figures in $figures_file"
