# Power of the flat rou_top netlist over one bench window, at one corner

# Settings
set window $::env(POWER_WINDOW)
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set report_dir $::env(POWER_REPORTS)
set slice_netlist [expr {[info exists ::env(POWER_SLICE_NETLIST)] ? $::env(POWER_SLICE_NETLIST) : "build/rou_slice/final/rou_slice.v"}]
set top_netlist [expr {[info exists ::env(POWER_TOP_NETLIST)] ? $::env(POWER_TOP_NETLIST) : "build/rou_top/final/rou_top.v"}]
set slice_spef [expr {[info exists ::env(POWER_SLICE_SPEF)] ? $::env(POWER_SLICE_SPEF) : "build/rou_slice/final/rou_slice.spef"}]
set top_spef [expr {[info exists ::env(POWER_TOP_SPEF)] ? $::env(POWER_TOP_SPEF) : "build/rou_top/final/rou_top.spef"}]
set sdc constraints/rou_top_func.sdc
file mkdir $report_dir

if {$corner ni {TT SS}} {
    puts "power: $window: corner $corner is neither TT nor SS"
    exit 1
}

# Input files
# One corner is loaded a session. The SRAM views exist at the typical corner alone, so
# an SS session reads them too and their figures stay estimates.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_files {}
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set stem $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
        lappend liberty_files [expr {[file exists $stem.gz] ? "$stem.gz" : $stem}]
    }
}
set sram_masters {fakeregfile_128x64 fakeram7_256x32 fakeram_256x128}
foreach macro $sram_masters {
    lappend liberty_files $lib_dir/$macro.lib
}

# Every input must be there
set missing {}
foreach path [concat $liberty_files [list $slice_netlist $top_netlist $sdc $activity]] {
    if {![file readable $path]} { lappend missing $path }
}
if {[llength $missing]} {
    puts "power: $window: missing [join $missing {, }]"
    exit 1
}

# Libraries and netlists
foreach path $liberty_files {
    read_liberty $path
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design rou_top
read_sdc $sdc

# Parasitics
# A level without its SPEF keeps pin loads only, so its wire power is left out and the figures are estimates.
set slices [get_cells -quiet -filter "ref_name == rou_slice" *]
if {[llength $slices] != 4} {
    puts "power: $window: found [llength $slices] instances of rou_slice, not 4"
    exit 1
}
set parasitics {}
if {[file readable $slice_spef]} {
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $slice_spef
    }
    lappend parasitics "slice $slice_spef"
} else {
    lappend parasitics "slice none"
}
if {[file readable $top_spef]} {
    read_spef $top_spef
    lappend parasitics "top $top_spef"
} else {
    lappend parasitics "top none"
}

# Activity of the window
read_saif -scope $scope $activity
report_activity_annotation > $report_dir/annotation.txt

# Power by group, and the SRAMs one by one
report_power -digits 4 > $report_dir/power.txt
report_power -digits 4 -format json > $report_dir/groups.json
set srams [get_cells -hierarchical -filter "ref_name =~ fake*"]
report_power -digits 4 -instances $srams -format json > $report_dir/srams.json

# Highest standard cells
set cells [get_cells -hierarchical -filter "ref_name !~ fake* && is_hierarchical == 0"]
report_power -digits 4 -instances $cells -highest_power_instances 20 > $report_dir/highest_cells.txt

# Clock network by kind
# A clock cell is a standard cell whose every output carries a clock: the H-tree, the
# slices' and the spine's tree buffers, the clock gates and the test clock mux.
proc instance_report {cells path} {
    if {[llength $cells]} {
        report_power -digits 6 -instances $cells -format json > $path
    } else {
        set empty [open $path w]
        puts $empty {[]}
        close $empty
    }
}

set clock_gates {}
set htree_buffers {}
set clock_buffers {}
foreach cell $cells {
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {![llength $outputs]} { continue }
    set clocked 1
    foreach pin $outputs {
        if {![llength [get_property $pin clocks]]} {
            set clocked 0
            break
        }
    }
    if {!$clocked} { continue }
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    } elseif {[string match htree_* [get_full_name $cell]]} {
        lappend htree_buffers $cell
    } else {
        lappend clock_buffers $cell
    }
}
instance_report $clock_gates $report_dir/clock_gates.json
instance_report $htree_buffers $report_dir/htree.json
instance_report $clock_buffers $report_dir/clock_buffers.json

set registers [get_cells [all_registers -cells] -filter "ref_name !~ fake*"]
instance_report $registers $report_dir/registers.json

# Spare cells, counted in their kinds above as well
set spares {}
foreach cell $cells {
    if {[string match spare_* [get_name $cell]]} {
        lappend spares $cell
    }
}
instance_report $spares $report_dir/spares.json

# What the figures rest on
set summary [open $report_dir/inputs.txt w]
puts $summary "window $window"
puts $summary "corner $corner"
puts $summary "activity $activity"
puts $summary "scope $scope"
puts $summary "netlists $slice_netlist $top_netlist"
foreach line $parasitics {
    puts $summary "parasitics $line"
}
puts $summary "srams [llength $srams]"
puts $summary "standard cells [llength $cells]"
puts $summary "clock gates [llength $clock_gates]"
puts $summary "htree buffers [llength $htree_buffers]"
puts $summary "clock buffers [llength $clock_buffers]"
puts $summary "registers [llength $registers]"
puts $summary "spares [llength $spares]"
close $summary

# Clock-pin power of the registers
# Every other register pin is stopped at its own duty, so that the clock pin's internal
# power keeps the state that its tables depend on. This rewrites the window's activity,
# so it comes after every other report.
set stopped {}
foreach pin [get_pins -of_objects $registers] {
    if {[get_property $pin direction] ni {input output}} { continue }
    if {[llength [get_property $pin clocks]]} { continue }
    dict lappend stopped [lindex [get_property $pin activity] 1] $pin
}
dict for {duty pins} $stopped {
    set_power_activity -pins $pins -density 0 -duty $duty
}
instance_report $registers $report_dir/register_clock_pins.json
puts "power: $window: reports at $corner in $report_dir"
