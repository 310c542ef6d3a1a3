# Flat timing of the block at one corner and one mode, with the slices linked as real hierarchy

# Settings
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set design [expr {[info exists ::env(FLAT_DESIGN)] ? $::env(FLAT_DESIGN) : "rou_top"}]
set design_dir [expr {[info exists ::env(FLAT_DESIGN_DIR)] ? $::env(FLAT_DESIGN_DIR) : "build/$design/final"}]
set slice_dir [expr {[info exists ::env(FLAT_SLICE_DIR)] ? $::env(FLAT_SLICE_DIR) : "build/rou_slice/final"}]
set slice_spef [expr {[info exists ::env(FLAT_SLICE_SPEF)] ? $::env(FLAT_SLICE_SPEF) : "$slice_dir/rou_slice.spef"}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/${design}_$mode.sdc"}]
set extra_sdc [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]
set report_dir [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/flat_timing/${corner}_$mode"}]
set clock_name core_clk
set failures 0

# One summary line per figure: corner, mode, scope, figure, value, verdict
proc figure {scope name value verdict} {
    global corner mode failures
    puts [format "flat: %s %s %s %s %s %s" $corner $mode $scope $name $value $verdict]
    if {$verdict eq "FAIL"} { incr failures }
}

proc give_up {scope name reason} {
    figure $scope $name unmeasured FAIL
    puts "flat: $reason"
    puts [format "flat: %s %s verdict FAIL" $::corner $::mode]
    exit 1
}

if {$corner ni {SS FF}} { give_up inputs corner "corner $corner is neither SS nor FF" }
if {$mode ni {func shift}} { give_up inputs mode "mode $mode is neither func nor shift" }

# Input files
# The SRAM views are typical only, so both corners read the same three files.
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

set netlists [list $slice_dir/rou_slice.v]
set design_spef $slice_spef
if {$design ne "rou_slice"} {
    lappend netlists $design_dir/$design.v
    set design_spef $design_dir/$design.spef
}
set missing {}
foreach path [concat $liberty_files $netlists [list $design_spef $slice_spef $sdc] $extra_sdc] {
    if {![file readable $path]} { lappend missing $path }
}
if {[llength $missing]} { give_up inputs files "missing [join $missing {, }]" }

# Libraries and netlists
foreach path $liberty_files {
    read_liberty $path
}
foreach path $netlists {
    read_verilog $path
}
link_design $design

# Parasitics
# Each slice instance takes the slice's own SPEF under its path, so that the flat nets
# through the slice pins join the top's wires to the slice's.
# A SPEF net whose nodes the netlist lacks (a net renamed on one side only) leaves a
# warning and wrong wires, so every warning counts.
set slices [get_cells -quiet -filter "ref_name == rou_slice" *]
set spef_messages {}
if {$design eq "rou_slice"} {
    with_output_to_variable text [list read_spef $slice_spef]
    append spef_messages $text
} else {
    if {[llength $slices] != 4} { give_up design slice_instances "found [llength $slices] instances of rou_slice, not 4" }
    with_output_to_variable text [list read_spef $design_spef]
    append spef_messages $text
    foreach slice $slices {
        with_output_to_variable text [list read_spef -path [get_full_name $slice] $slice_spef]
        append spef_messages $text
    }
}
set spef_warnings [lsearch -all -inline -regexp [split $spef_messages "\n"] {(?i)warning}]
foreach line [lrange $spef_warnings 0 4] {
    puts "flat:   $line"
}
figure design spef_warnings [llength $spef_warnings] [expr {[llength $spef_warnings] ? "FAIL" : "PASS"}]

# Drivers without parasitics
# Outputs left open (unused SRAM read bits, a spare carry) have no wire in the SPEF and
# are counted apart, since they load nothing. Drivers that lack only some of their loads
# count as unannotated, and so does a driver whose net cannot be followed. The pins are
# counted on the whole flat net, because get_pins -of_objects stops at the slice pins.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> reported partial]} {
    give_up design unannotated_drivers "no parasitic annotation report"
}
set unannotated {}
set open_drivers 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pins 2
    catch {
        set driver [get_pins -quiet $name]
        if {![llength $driver]} { set driver [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $driver]
        set pins 0
        if {[llength $net]} {
            set connected [$net connected_pin_iterator]
            while {[$connected has_next]} {
                $connected next
                incr pins
            }
            $connected finish
        }
    }
    if {$pins > 1} { lappend unannotated $name } else { incr open_drivers }
}
puts "flat: $reported drivers without parasitics and $partial with some, $open_drivers of them open"
foreach name [lrange $unannotated 0 9] {
    puts "flat:   unannotated $name"
}
figure design unannotated_drivers [llength $unannotated] [expr {[llength $unannotated] ? "FAIL" : "PASS"}]

# Constraints, behind the built tree
set ::clock_tree_built 1
read_sdc $sdc
if {$extra_sdc ne ""} {
    read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]
if {![llength [get_clocks -quiet $clock_name]]} { give_up $clock_name clock "$sdc defines no $clock_name" }

# Scan inputs into the register port's flops in func
# scan_en holds every SE at 0 in this mode, where sign-off found no path from scan_in into cfg_clk. The kit's
# SDFH keeps an SI check that no SE condition guards, beside those that one does, so a top chain that starts in
# the register port's domain would read as a scan_in path into cfg_clk under the handshake's 1 ns bound. The
# shift sessions time these paths with the rest of the chains.
if {$mode eq "func" && [llength [get_clocks -quiet cfg_clk]]} {
    set_false_path -from [get_ports -quiet scan_in*] -to [get_clocks cfg_clk]
}

# Slack by path group
file mkdir $report_dir
file delete $report_dir/slice_ports.txt
foreach {check side} {setup max hold min} {
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} continue
        set scope [string map {" " _} $group]
        set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
            if {$group eq $clock_name} { give_up $scope ${check}_slack_ps "no $check path captured by $clock_name" }
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        figure $scope ${check}_slack_ps [format %.1f $slack] [expr {$slack < 0 ? "FAIL" : "PASS"}]
    }
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report_dir/$check.rpt
}

# Endpoints under a setup slack, for a report by path class
# Each endpoint's worst path is split into cell, wire and SRAM delay from its launching clock pin to the endpoint,
# beside the clock arrivals at both ends.
if {[info exists ::env(FLAT_PATH_LIST)]} {
    set list_slack [expr {[info exists ::env(FLAT_PATH_SLACK)] ? $::env(FLAT_PATH_SLACK) : 0}]
    set path_list [open $::env(FLAT_PATH_LIST) w]
    puts $path_list [join {slack_ps startpoint endpoint launch_ps capture_ps cell_ps wire_ps sram_ps} "\t"]
    set listed 0
    foreach list_path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $list_slack -sort_by_slack] {
        set list_delays [dict create cell 0 wire 0 sram 0]
        set list_points [get_property $list_path points]
        set list_first [get_property [lindex $list_points 0] pin]
        set list_previous [get_property [lindex $list_points 0] arrival]
        set list_launch $list_previous
        set list_start_cell [get_cells -quiet -of_objects $list_first]
        if {[llength $list_start_cell]} {
            foreach list_pin [get_pins -of_objects $list_start_cell] {
                if {[get_property $list_pin direction] eq "input" && [llength [get_property $list_pin clocks]]} {
                    set list_launch [get_property $list_pin arrival_max_rise]
                    break
                }
            }
            set list_kind [expr {[string match fake* [get_property $list_start_cell ref_name]] ? "sram" : "cell"}]
            dict set list_delays $list_kind [expr {$list_previous - $list_launch}]
        }
        foreach list_point [lrange $list_points 1 end] {
            set list_pin [get_property $list_point pin]
            set list_arrival [get_property $list_point arrival]
            set list_step [expr {$list_arrival - $list_previous}]
            set list_previous $list_arrival
            if {[get_property $list_pin direction] ne "output"} {
                dict set list_delays wire [expr {[dict get $list_delays wire] + $list_step}]
            } elseif {[string match fake* [get_property [get_cells -of_objects $list_pin] ref_name]]} {
                dict set list_delays sram [expr {[dict get $list_delays sram] + $list_step}]
            } else {
                dict set list_delays cell [expr {[dict get $list_delays cell] + $list_step}]
            }
        }
        set list_capture_pin [get_property $list_path endpoint_clock_pin]
        set list_capture [expr {[llength $list_capture_pin] ? [get_property $list_capture_pin arrival_min_rise] : 0}]
        set list_endpoint [get_full_name [get_property $list_path endpoint]]
        set list_startpoint [get_full_name [get_property $list_path startpoint]]
        puts $path_list [format "%.1f\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" [get_property $list_path slack] $list_startpoint \
            $list_endpoint $list_launch $list_capture [dict get $list_delays cell] [dict get $list_delays wire] [dict get $list_delays sram]]
        incr listed
    }
    close $path_list
    puts "flat: $listed endpoints under $list_slack ps of setup slack listed in $::env(FLAT_PATH_LIST)"
}

# Paths of a metal-only ECO: through the outputs of the spares that drive a load, and from the used spare flops,
# whose paths in shift are their new scan hops. A layout without used spares has none, and reports so.
set used_outputs {}
set used_flops {}
foreach pin [get_pins -quiet -hierarchical {*spare_*/Y *spare_*/QN}] {
    if {![regexp {(^|/)spare_[0-9]{3}_[a-z0-9]+_[0-9]+/(Y|QN)$} [get_full_name $pin]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend used_outputs $pin
        if {[string match *_flop_*/QN [get_full_name $pin]]} {
            lappend used_flops [get_pins [string range [get_full_name $pin] 0 end-3]/CLK]
        }
    }
}
puts "flat: [llength $used_outputs] spare output pins drive a load, [llength $used_flops] of them spare flops"
set eco_report [open $report_dir/eco_paths.rpt w]
close $eco_report
foreach {check side} {setup max hold min} {
    if {![llength $used_outputs]} {
        break
    }
    set paths [find_timing_paths -through $used_outputs -path_delay $side -group_path_count 1]
    if {[llength $paths]} {
        set slack [get_property [lindex $paths 0] slack]
        figure eco_spares ${check}_slack_ps [format %.1f $slack] [expr {$slack < 0 ? "FAIL" : "PASS"}]
        report_checks -through $used_outputs -path_delay $side -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $report_dir/eco_paths.rpt
    }
    if {[llength $used_flops]} {
        set paths [find_timing_paths -from $used_flops -path_delay $side -group_path_count 1]
        if {[llength $paths]} {
            set slack [get_property [lindex $paths 0] slack]
            figure eco_spare_flops ${check}_slack_ps [format %.1f $slack] [expr {$slack < 0 ? "FAIL" : "PASS"}]
            report_checks -from $used_flops -path_delay $side -group_path_count 3 -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 >> $report_dir/eco_paths.rpt
        }
    }
}

# Clock arrivals
# Early and late rising arrivals at a pin that only core_clk reaches. The skew is taken
# midway between them, as the port budgets are.
proc rising_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
        if {![string is double -strict $time] || abs($time) > 1e6} { return {} }
    }
    return [list $early $late]
}

# Register and SRAM clock pins of both levels
# all_registers ignores case analysis, so a register behind the test clock mux is kept
# only where the mode lets the clock through. Clock gates, the mux and other cells that
# pass the clock on are no sinks.
set sinks {}
set mixed 0
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$clock_name ni $clocks} continue
    if {[llength $clocks] > 1} { incr mixed; continue }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    set clock_outputs [lmap output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        llength [get_property $output clocks]
    }]
    if {[tcl::mathop::+ 0 {*}$clock_outputs]} continue
    lappend sinks $pin
}
if {$mixed} { give_up $clock_name insertion_delay_ps "$mixed clock pins see $clock_name and another clock in this mode" }
if {![llength $sinks]} { give_up $clock_name insertion_delay_ps "no register clock pin reached by $clock_name" }

# SRAM clock pins that all_registers leaves out
# A register file's write clock has timing checks but no arc to an output, so only its read clock comes back
# from all_registers. Every other input of an SRAM that core_clk reaches as a clock is a sink too.
set listed {}
set memories {}
foreach pin $sinks {
    dict set listed [get_full_name $pin] 1
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] && $cell ni $memories} { lappend memories $cell }
}
set write_clocks 0
foreach cell $memories {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[dict exists $listed [get_full_name $pin]]} continue
        if {$clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
        lappend sinks $pin
        dict set listed [get_full_name $pin] 1
        incr write_clocks
    }
}
puts "flat: [llength $memories] SRAMs, $write_clocks more clock pins of theirs than all_registers gives"

# Insertion delay
set insertion_limit 595.0
set latest {}
set unreached 0
foreach pin $sinks {
    set times [rising_arrival $pin]
    if {![llength $times]} { incr unreached; continue }
    set name [get_full_name $pin]
    set arrival($name) $times
    set late [lindex $times 1]
    if {![llength $latest] || $late > [lindex $latest 0]} { set latest [list $late $name] }
}
if {$unreached} { give_up $clock_name insertion_delay_ps "$unreached of [llength $sinks] clock pins have no arrival of $clock_name" }
puts "flat: latest clock arrival [format %.1f [lindex $latest 0]] ps at [lindex $latest 1], of [llength $sinks] clock pins"
figure $clock_name insertion_delay_ps [format %.1f [lindex $latest 0]] \
    [expr {[lindex $latest 0] > $insertion_limit ? "FAIL" : "PASS"}]

# Skew across both levels, registers and SRAMs apart
set skew_limit 100.0
set register_times {}
set sram_times {}
set rising {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    dict set rising [get_full_name $pin] 1
}
foreach pin $sinks {
    set name [get_full_name $pin]
    if {![info exists arrival($name)]} continue
    set middle [expr {([lindex $arrival($name) 0] + [lindex $arrival($name) 1]) / 2.0}]
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
        lappend sram_times [list $middle $name]
    } elseif {[dict exists $rising $name]} {
        lappend register_times [list $middle $name]
    }
}
if {[llength $register_times] < 2} { give_up $clock_name register_skew_ps "[llength $register_times] rising-edge register clock pins" }
set register_times [lsort -real -index 0 $register_times]
set earliest [lindex $register_times 0]
set latest [lindex $register_times end]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts "flat: register clock arrival [format %.1f [lindex $earliest 0]] ps at [lindex $earliest 1]"
puts "flat: register clock arrival [format %.1f [lindex $latest 0]] ps at [lindex $latest 1], of [llength $register_times] registers"
figure $clock_name register_skew_ps [format %.1f $skew] [expr {$skew > $skew_limit ? "FAIL" : "PASS"}]

# Mean register arrival, which the chip's spine is balanced against
set mean [expr {[tcl::mathop::+ {*}[lmap entry $register_times { lindex $entry 0 }]] / [llength $register_times]}]
figure $clock_name register_mean_arrival_ps [format %.1f $mean] REPORT

if {![llength $sram_times]} { give_up $clock_name sram_arrival_ps "no SRAM clock pin reached by $clock_name" }
set sram_times [lsort -real -index 0 $sram_times]
puts "flat: SRAM clock arrival [format %.1f [lindex $sram_times 0 0]] ps at [lindex $sram_times 0 1]"
puts "flat: SRAM clock arrival [format %.1f [lindex $sram_times end 0]] ps at [lindex $sram_times end 1], of [llength $sram_times] SRAM clock pins"
figure $clock_name sram_arrival_min_ps [format %.1f [lindex $sram_times 0 0]] REPORT
figure $clock_name sram_arrival_max_ps [format %.1f [lindex $sram_times end 0]] REPORT

# Skew over every sink
# The specification's skew target counts the same pins as its insertion-delay target: every rising-edge flop and
# every SRAM clock pin that core_clk reaches, each at its arrival midway between early and late.
set sink_times [lsort -real -index 0 [concat $register_times $sram_times]]
set earliest_sink [lindex $sink_times 0]
set latest_sink [lindex $sink_times end]
set sink_skew [expr {[lindex $latest_sink 0] - [lindex $earliest_sink 0]}]
foreach {kind times} [list register $register_times SRAM $sram_times] {
    puts [format "flat: earliest %s %.1f ps at %s" $kind {*}[lindex $times 0]]
    puts [format "flat: latest %s %.1f ps at %s" $kind {*}[lindex $times end]]
}
puts [format "flat: skew over %d flop and SRAM clock pins, %.1f to %.1f ps" [llength $sink_times] \
    [lindex $earliest_sink 0] [lindex $latest_sink 0]]
figure $clock_name clock_skew_ps [format %.1f $sink_skew] [expr {$sink_skew > $skew_limit ? "FAIL" : "PASS"}]

# SRAM table
# Every SRAM clock pin of the top and of one slice (u_slice0): its arrival, the cells of its clock path from the
# port, and the worst slack of the paths that the SRAM launches and captures. Each session writes its corner and
# mode; the table is a report, judged by the figures above.
proc clock_net_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return {} }
    set found {}
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[get_property $other is_hierarchical]} continue
        set direction [get_property $other direction]
        if {[$other is_top_level_port] ? $direction eq "input" : $direction eq "output"} { set found $other }
    }
    $connected finish
    return $found
}

proc clock_path_cells {pin} {
    global clock_name
    set cells {}
    set at $pin
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [clock_net_driver $at]
        if {![llength $driver]} { return [list unknown {*}$cells] }
        if {[$driver is_top_level_port]} { return $cells }
        set cell [get_cells -of_objects $driver]
        set cells [linsert $cells 0 [list [get_full_name $cell] [get_property $cell ref_name]]]
        set at {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {$clock_name in [lmap clock [get_property $input clocks] { get_name $clock }]} { set at $input; break }
        }
        if {![llength $at]} { return [list unknown {*}$cells] }
    }
    return [list unknown {*}$cells]
}

proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return none }
    format %+.1f [get_property [lindex $paths 0] slack]
}

set table [open $report_dir/sram_table.txt w]
puts $table "SRAM clock pins of the top and of u_slice0, $corner $mode (ps; arrival midway between early and late)"
puts $table "vs_mean: against the mean register arrival; levels: cells from the port; buf, inv, gate: buffers, inverters"
puts $table "and clock gates among them; slacks of the worst paths that the SRAM launches (from) and captures (to)"
puts $table ""
puts $table [format "%-52s %7s %7s %7s %7s %6s %4s %4s %4s %10s %10s %10s %10s" pin arrival early late vs_mean levels buf inv gate \
    from_setup from_hold to_setup to_hold]
set path_lines {}
foreach entry $sram_times {
    lassign $entry middle name
    if {[string match u_slice* $name] && ![string match u_slice0/* $name]} continue
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set cells [clock_path_cells $pin]
    set counts {buf 0 inv 0 gate 0}
    foreach item $cells {
        set master [lindex $item 1]
        if {[string match BUF* $master]} { dict incr counts buf }
        if {[string match INV* $master]} { dict incr counts inv }
        if {[string match ICG* $master]} { dict incr counts gate }
    }
    lassign $arrival($name) early late
    puts $table [format "%-52s %7.1f %7.1f %7.1f %+7.1f %6d %4d %4d %4d %10s %10s %10s %10s" $name $middle $early $late \
        [expr {$middle - $mean}] [llength $cells] {*}[dict values $counts] \
        [worst_slack -from $cell -path_delay max] [worst_slack -from $cell -path_delay min] \
        [worst_slack -to $cell -path_delay max] [worst_slack -to $cell -path_delay min]]
    lappend path_lines "$name: [join [lmap item $cells { lindex $item 1 }] { > }]"
    puts [format "flat: SRAM %s %.1f ps, %d cells from the port" $name $middle [llength $cells]]
}
puts $table ""
puts $table "Clock paths from the port (masters in order):"
puts $table [join $path_lines "\n"]
close $table
puts "flat: SRAM table in $report_dir/sram_table.txt"

# H-tree taps at the slice clock pins
set tap_limit 20.0
if {$design ne "rou_slice"} {
    set tap_times {}
    foreach slice $slices {
        set pin [get_pins -quiet [get_full_name $slice]/$clock_name]
        set times [expr {[llength $pin] ? [rising_arrival $pin] : {}}]
        if {![llength $times]} { give_up $clock_name tap_spread_ps "no arrival at [get_full_name $slice]/$clock_name" }
        set middle [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
        lappend tap_times $middle
        puts [format "flat: tap %s %.1f ps (early %.1f, late %.1f)" [get_full_name $pin] $middle {*}$times]
    }
    set spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]
    figure $clock_name tap_spread_ps [format %.1f $spread] [expr {$spread > $tap_limit ? "FAIL" : "PASS"}]

    # Spine balance on the extracted layout
    # The spine's delay chain is set so that the top's registers see the slices' mean latency. Here the offset is
    # the slices' mean register arrival minus the top's (positive: the spine is early), with the chain's stages
    # and their mean delay, which give the offset with one stage more or one less: the room left either way. The
    # descriptor SRAMs' chain is counted too.
    set top_arrivals [lmap entry $register_times { expr {[string match u_slice* [lindex $entry 1]] ? [continue] : [lindex $entry 0]} }]
    set slice_arrivals [lmap entry $register_times { expr {[string match u_slice* [lindex $entry 1]] ? [lindex $entry 0] : [continue]} }]
    if {![llength $top_arrivals] || ![llength $slice_arrivals]} { give_up $clock_name spine_offset_ps "no top or no slice registers" }
    set offset [expr {[tcl::mathop::+ {*}$slice_arrivals] / [llength $slice_arrivals] -
        [tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
    foreach {chain_name pattern} {spine spine_delay_* SRAM sram_clock_delay_*} {
        set stage_delays {}
        foreach cell [get_cells -quiet $pattern] {
            set input [rising_arrival [get_pins [get_full_name $cell]/A]]
            set output [rising_arrival [get_pins [get_full_name $cell]/Y]]
            if {![llength $input] || ![llength $output]} { give_up $clock_name ${chain_name}_chain "no arrival at [get_full_name $cell]" }
            lappend stage_delays [expr {([lindex $output 0] + [lindex $output 1] - [lindex $input 0] - [lindex $input 1]) / 2.0}]
        }
        set stage_count($chain_name) [llength $stage_delays]
        set stage_delay($chain_name) [expr {[llength $stage_delays] ? [tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays] : 0.0}]
        puts [format "flat: %s chain %d stages of %.1f ps" $chain_name $stage_count($chain_name) $stage_delay($chain_name)]
    }
    if {$stage_count(spine)} {
        puts [format "flat: spine %+.1f ps from the slices' mean register arrival, %+.1f with a stage more, %+.1f with one less" \
            $offset [expr {$offset - $stage_delay(spine)}] [expr {$offset + $stage_delay(spine)}]]
    } else {
        puts [format "flat: spine %+.1f ps from the slices' mean register arrival, with no stage to take out" $offset]
    }
    figure $clock_name spine_offset_ps [format %.1f $offset] REPORT
    figure $clock_name spine_chain_stages $stage_count(spine) REPORT
    figure $clock_name sram_chain_stages $stage_count(SRAM) REPORT
}

# Clock pin slew
# At most 60 ps at every flop and SRAM clock pin at SS, the release's aim for the sign-off's own 60 ps at TT. The
# fast corner only reports its worst pin.
set slew_limit [expr {[info exists ::env(FLAT_CLOCK_SLEW_LIMIT)] ? $::env(FLAT_CLOCK_SLEW_LIMIT) : 60}]
set worst_slew [dict create top {0 none} slices {0 none}]
foreach pin $sinks {
    set slew [get_property $pin slew_max]
    set level [expr {[string match u_slice*/* [get_full_name $pin]] ? "slices" : "top"}]
    if {$slew > [lindex [dict get $worst_slew $level] 0]} { dict set worst_slew $level [list $slew [get_full_name $pin]] }
}
set slew 0
foreach level {top slices} {
    lassign [dict get $worst_slew $level] level_slew level_pin
    puts [format "flat: worst clock pin slew in the %s %.1f ps at %s" $level $level_slew $level_pin]
    set slew [expr {max($slew, $level_slew)}]
}
if {$corner eq "SS"} {
    figure $clock_name clock_pin_slew_ps [format %.1f $slew] [expr {$slew > $slew_limit ? "FAIL" : "PASS"}]
} else {
    figure $clock_name clock_pin_slew_ps [format %.1f $slew] REPORT
}

# Slew at the clock port, from the SDC's driving cell
set port_slew [get_property [get_ports $clock_name] slew_max_rise]
figure $clock_name port_slew_ps [format %.1f $port_slew] REPORT

# Slice ports
# In func, the SS session takes the worst setup slack of the paths through each slice port, and the FF session
# the worst hold slack, over the four instances. Bus bits count as one port.
proc port_pin_value {pin} {
    set net [get_property $pin net]
    if {![llength $net]} { return open }
    set inside [get_full_name [get_property $pin instance]]/
    set outside 0
    set value X
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[get_property $other is_hierarchical]} continue
        if {[string first $inside [get_full_name $other]] != 0} { incr outside }
        if {$value eq "X"} { set value [sta::pin_sim_logic_value $other] }
    }
    $connected finish
    if {!$outside} { return open }
    return $value
}

if {$design ne "rou_slice" && $mode eq "func"} {
    set check [expr {$corner eq "SS" ? "setup" : "hold"}]
    set side [expr {$corner eq "SS" ? "max" : "min"}]
    set slice_names [lsort [lmap slice $slices { get_full_name $slice }]]

    # Pins of every instance, grouped by port
    set ports {}
    set pin_lists {}
    foreach slice $slice_names {
        set names {}
        foreach pin [get_pins $slice/*] {
            set name [get_property $pin name]
            set port [regsub {\[[0-9]+\]$} $name {}]
            if {$port ni $ports} { lappend ports $port }
            dict lappend slice_pins($slice) $port $pin
            lappend names $name
            set port_direction($port) [get_property $pin direction]
        }
        dict set pin_lists $slice [lsort $names]
    }
    set port_faults 0
    set first [lindex $slice_names 0]
    foreach slice [lrange $slice_names 1 end] {
        if {[dict get $pin_lists $slice] ne [dict get $pin_lists $first]} {
            puts "flat: $slice has other pins than $first"
            incr port_faults
        }
    }

    # Worst path through each port on each instance
    # A port without paths on any instance is listed with the reason. One that is timed on some instances and not
    # on others fails, because one set of budgets must hold in every orientation, and so does a connected port
    # that carries a changing signal but no constrained path.
    set rows {}
    set worst {}
    set listed_bits 0
    foreach port $ports {
        set slacks {}
        set bits 0
        foreach slice $slice_names {
            set pins [expr {[dict exists $slice_pins($slice) $port] ? [dict get $slice_pins($slice) $port] : {}}]
            set bits [llength $pins]
            set paths [expr {[llength $pins] ? [find_timing_paths -through $pins -path_delay $side \
                -group_path_count 1 -sort_by_slack] : {}}]
            lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : {}}]
        }
        incr listed_bits $bits
        set timed [lmap slack $slacks { expr {$slack ne ""} }]
        set direction [expr {$port_direction($port) eq "input" ? "in" : "out"}]
        if {1 ni $timed} {
            set pin [lindex [dict get $slice_pins($first) $port] 0]
            if {[llength [get_property $pin clocks]]} {
                set reason clock
            } else {
                set value [port_pin_value $pin]
                set reason [expr {$value in {0 1} ? "constant $value" : $value eq "open" ? "open" : "unconstrained"}]
            }
            set verdict [expr {$reason eq "unconstrained" ? "FAIL" : "PASS"}]
            lappend rows [format "%-14s %-4s %5d  no path (%s)%s" $port $direction $bits $reason \
                [expr {$verdict eq "FAIL" ? "  FAIL" : ""}]]
            puts "flat:   slice port $port has no $check path ($reason)"
            if {$verdict eq "FAIL"} { incr port_faults }
            continue
        }
        if {0 in $timed} {
            set missing {}
            foreach slice $slice_names slack $slacks {
                if {$slack eq ""} { lappend missing $slice }
            }
            puts "flat:   slice port $port has no $check path at [join $missing {, }]"
            incr port_faults
        }
        set port_worst {}
        foreach slice $slice_names slack $slacks {
            if {$slack ne "" && (![llength $port_worst] || $slack < [lindex $port_worst 0])} { set port_worst [list $slack $slice] }
        }
        if {![llength $worst] || [lindex $port_worst 0] < [lindex $worst 0]} { set worst [concat $port_worst $port] }
        set columns [lmap slack $slacks { expr {$slack eq "" ? "none" : [format %+.1f $slack]} }]
        lappend rows [format "%-14s %-4s %5d  %9s  %-9s %9s %9s %9s %9s%s" $port $direction $bits \
            [format %+.1f [lindex $port_worst 0]] [lindex $port_worst 1] {*}$columns \
            [expr {[lindex $port_worst 0] < 0 || 0 in $timed ? "  FAIL" : ""}]]
        puts [format "flat:   slice port %s %s %+.1f ps at %s" $port $check {*}$port_worst]
    }

    # Every pin of an instance must sit in one row.
    set instance_bits [llength [dict get $pin_lists $first]]
    if {$listed_bits != $instance_bits} {
        puts "flat: the table lists $listed_bits bits of the $instance_bits pins of $first"
        incr port_faults
    }

    set table [open $report_dir/slice_ports.txt w]
    puts $table "Worst $check slack through each slice port, $corner $mode, over [join $slice_names {, }] (ps)"
    puts $table ""
    puts $table [format "%-14s %-4s %5s  %9s  %-9s %9s %9s %9s %9s" port dir bits worst at {*}$slice_names]
    puts $table [join $rows "\n"]
    close $table
    puts "flat: slice port table in $report_dir/slice_ports.txt"

    figure slice_ports ports [llength $ports] [expr {$port_faults ? "FAIL" : "PASS"}]
    if {![llength $worst]} { give_up slice_ports ${check}_slack_ps "no $check path through any slice port" }
    puts [format "flat: worst slice port %s, %+.1f ps at %s" [lindex $worst 2] {*}[lrange $worst 0 1]]
    figure slice_ports ${check}_slack_ps [format %.1f [lindex $worst 0]] [expr {[lindex $worst 0] < 0 ? "FAIL" : "PASS"}]
}

# Verdict
puts [format "flat: %s %s verdict %s" $corner $mode [expr {$failures ? "FAIL" : "PASS"}]]
if {$failures} {
    exit 1
}
