# Power of every standard cell of the flat rou_top netlist over one bench window, at one corner,
# for the split by unit and by clock branch in idle_units.py

set window $::env(POWER_WINDOW)
set corner $::env(POWER_CORNER)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set report_dir $::env(POWER_REPORTS)
set inputs $::env(POWER_INPUTS)
file mkdir $report_dir

if {$corner ni {TT SS}} {
    puts "units: $window: corner $corner is neither TT nor SS"
    exit 1
}

# Libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_files {}
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set stem $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
        lappend liberty_files [expr {[file exists $stem.gz] ? "$stem.gz" : $stem}]
    }
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x128} {
    lappend liberty_files $lib_dir/$macro.lib
}

set needed [concat $liberty_files [list $inputs/rou_slice.v $inputs/rou_top.v $inputs/rou_slice.spef \
    $inputs/rou_top.spef constraints/rou_top_func.sdc $activity]]
foreach path $needed {
    if {![file readable $path]} {
        puts "units: $window: missing $path"
        exit 1
    }
}

foreach path $liberty_files {
    read_liberty $path
}
read_verilog $inputs/rou_slice.v
read_verilog $inputs/rou_top.v
link_design rou_top
read_sdc constraints/rou_top_func.sdc

set slices [get_cells -quiet -filter "ref_name == rou_slice" *]
if {[llength $slices] != 4} {
    puts "units: $window: found [llength $slices] instances of rou_slice, not 4"
    exit 1
}
foreach slice $slices {
    read_spef -path [get_full_name $slice] $inputs/rou_slice.spef
}
read_spef $inputs/rou_top.spef

read_saif -scope $scope $activity

# Every leaf instance, SRAMs included
set cells [get_cells -hierarchical -filter "is_hierarchical == 0"]
report_power -digits 7 -instances $cells -format json > $report_dir/instances.json
report_power -digits 7 -format json > $report_dir/groups.json

# Enable and clock activity of every clock gate
set gates [open $report_dir/gate_pins.tsv w]
puts $gates "instance\tpin\tdensity\tduty"
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    foreach name {ENA SE CLK GCLK} {
        set pin [get_pins [get_full_name $cell]/$name]
        set act [get_property $pin activity]
        puts $gates "[get_full_name $cell]\t$name\t[lindex $act 0]\t[lindex $act 1]"
    }
}
close $gates
puts "units: $window: [llength $cells] instances at $corner in $report_dir"
