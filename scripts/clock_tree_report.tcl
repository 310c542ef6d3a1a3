# Clock network of one level by depth and kind, from its routed database, SPEF and a bench activity

# Inputs
set level $::env(TREE_LEVEL)
set database $::env(TREE_DB)
set spef $::env(TREE_SPEF)
set activity $::env(TREE_ACTIVITY)
set scope $::env(TREE_SCOPE)
set sdc $::env(TREE_SDC)
set output $::env(TREE_OUT)
set corner [expr {[info exists ::env(TREE_CORNER)] ? $::env(TREE_CORNER) : "TT"}]
set extra_libs [expr {[info exists ::env(TREE_LIBS)] ? $::env(TREE_LIBS) : ""}]

proc fail {message} {
    puts "FAIL: clock tree $::level: $message"
    exit 1
}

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
set liberty_files [concat $liberty_files $extra_libs]
foreach path [concat $liberty_files [list $database $sdc]] {
    if {![file readable $path]} {
        fail "missing $path"
    }
}
if {$spef ne "none" && ![file readable $spef]} {
    fail "missing $spef"
}
if {$activity ne "none" && ![file readable $activity]} {
    fail "missing $activity"
}

foreach path $liberty_files {
    read_liberty $path
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures [expr {[info exists ::env(TREE_FIGURES)] && $::env(TREE_FIGURES)}]
if {$figures} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$spef ne "none"} {
    read_spef $spef
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
}

# A trial tree is judged with propagated clocks on placement estimates. The report itself keeps the SDC's
# ideal clocks, as the power check does, so that its figures agree with the power split.
if {$figures} {
    set_propagated_clock [all_clocks]
    if {$spef eq "none"} {
        estimate_parasitics -placement
    }
}

# Kind of a clock cell or sink
# Delay chains and SRAM clock buffers are named by the balancing scripts, the H-tree by htree.tcl.
proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    set cell [$master getName]
    if {[$master isBlock]} {
        return sink_macro
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $cell]} {
        return sink_register
    }
    if {[string match ICG* $cell]} {
        return clock_gate
    }
    if {[string match htree_* $name]} {
        return htree
    }
    if {[regexp {^(spine_delay_|sram_clock_delay_|sram_clock_buffer_)} $name]} {
        return chain
    }
    if {[regexp {^(BUF|INV|HB)} $cell]} {
        return tree
    }
    return other
}

proc found {object} {
    expr {$object ne "" && $object ne "NULL"}
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {[$wire getLength] / double($::dbu)}]
}

# Walk from each clock port
# A cell is at depth 1 when the port's net drives it, and one deeper for each clock cell above it. Sinks stay
# at the depth of their net.
set roots {}
foreach port [get_ports -quiet {core_clk cfg_clk}] {
    set bterm [$block findBTerm [get_name $port]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend roots [get_name $port] [$bterm getNet]
    }
}
if {![llength $roots]} {
    fail "no clock port with a net in $database"
}

set records {}
set seen {}
set input_of {}
foreach {root_name root_net} $roots {
    set pending [list [list $root_net 0 port]]
    lappend records [list net $root_name 0 port $root_name [$root_net getName] \
        [format %.3f [wire_length $root_net]] 0 [llength [$root_net getITerms]]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth driver_kind
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            set kind [cell_kind $inst]
            if {[string match sink_* $kind]} {
                lappend records [list sink $root_name $depth $kind [[$inst getMaster] getName] $name \
                    [[$iterm getMTerm] getName] 0 0]
                continue
            }
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set master [$inst getMaster]
            set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                    continue
                }
                set out_net [$out getNet]
                dict set input_of $name [$net getName]
                lappend records [list cell $root_name [expr {$depth + 1}] $kind [$master getName] $name \
                    [$out_net getName] [format %.3f [wire_length $out_net]] [format %.4f $area]]
                lappend pending [list $out_net [expr {$depth + 1}] $kind]
            }
        }
    }
}
set cell_count [llength [dict keys $seen]]
if {$cell_count == 0} {
    fail "no clock cell below [join [dict keys $roots] {, }]"
}

# Capacitance and power
# The caps come from the SPEF at the loaded corner. The power of a clock cell holds the switching of the net
# that it drives, as the power check counts it.
if {$activity ne "none"} {
    read_saif -scope $scope $activity
}

# Clock activity by model
# A trial tree's new nets are not in the bench's activity, and the timer gives a clock gate's output less
# activity than the buffers below it. With TREE_CLOCK_ACTIVITY=model every clock net gets the port's two
# transitions a period, times the chance that each gate above it is open (its enable's duty, or-ed with its
# test enable), so that trees of different shape are priced alike.
set model [expr {[info exists ::env(TREE_CLOCK_ACTIVITY)] && $::env(TREE_CLOCK_ACTIVITY) eq "model"}]
proc set_net_activity {net_name value} {
    set net [sta::find_net $net_name]
    if {![found $net]} {
        return
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
        set_power_activity -pins $pins -activity $value -duty 0.5
    }
}
proc pin_duty {name} {
    set pin [sta::find_pin $name]
    if {![found $pin]} {
        return 0.0
    }
    return [lindex [get_property $pin activity] 1]
}
if {$model} {
    # Every duty is read before the first activity is set, since each setting makes the timer propagate
    # activity afresh at the next query
    set open_of {}
    foreach record $records {
        lassign $record type root depth kind master name net
        if {$type eq "cell" && $kind eq "clock_gate"} {
            dict set open_of $name [expr {1.0 - (1.0 - [pin_duty $name/ENA]) * (1.0 - [pin_duty $name/SE])}]
        }
    }
    set activity_of {}
    foreach {root_name root_net} $roots {
        dict set activity_of [$root_net getName] 2.0
    }
    foreach record $records {
        lassign $record type root depth kind master name net
        if {$type ne "cell"} { continue }
        set value [dict get $activity_of [dict get $input_of $name]]
        if {$kind eq "clock_gate"} {
            set value [expr {$value * [dict get $open_of $name]}]
        }
        dict set activity_of $net $value
    }
    dict for {net value} $activity_of {
        set_net_activity $net $value
    }
}
set sta_corner [sta::cmd_corner]
set lines {}
set registers {}
set register_lines {}
set area_of {}
set pin_caps {}
foreach record $records {
    lassign $record type root depth kind master name net length area
    switch $type {
        net {
            set sta_net [sta::find_net $net]
            set wire_cap [expr {[found $sta_net] ? [sta::Net_wire_capacitance $sta_net $sta_corner max] : 0}]
            set pin_cap [expr {[found $sta_net] ? [sta::Net_pin_capacitance $sta_net $sta_corner max] : 0}]
            lappend lines [join [list net $root $depth $kind - $name $net $length 0 \
                [format %.3f [expr {$wire_cap * 1e15}]] [format %.3f [expr {$pin_cap * 1e15}]] 0 0 0] \t]
        }
        cell {
            set sta_cell [sta::find_instance $name]
            set sta_net [sta::find_net $net]
            if {![found $sta_cell] || ![found $sta_net]} {
                fail "the timer does not know $name or $net"
            }
            set wire_cap [sta::Net_wire_capacitance $sta_net $sta_corner max]
            set pin_cap [sta::Net_pin_capacitance $sta_net $sta_corner max]
            lassign [sta::instance_power $sta_cell $sta_corner] internal switching leakage total
            lappend lines [join [list cell $root $depth $kind $master $name $net $length $area \
                [format %.3f [expr {$wire_cap * 1e15}]] [format %.3f [expr {$pin_cap * 1e15}]] \
                [format %.6e $internal] [format %.6e $switching] [format %.6e $leakage]] \t]
        }
        sink {
            set sta_cell [sta::find_instance $name]
            if {![dict exists $pin_caps $master/$net]} {
                set lib_pin [lindex [get_lib_pins -quiet */$master/$net] 0]
                dict set pin_caps $master/$net [expr {$lib_pin eq "" ? 0 : [get_property $lib_pin capacitance] * 1e-15}]
            }
            set pin_cap [dict get $pin_caps $master/$net]
            if {$kind eq "sink_register" && [found $sta_cell]} {
                lappend registers $sta_cell
                lappend register_lines [list sink $root $depth $kind $master $name $net 0 0 0 \
                    [format %.3f [expr {$pin_cap * 1e15}]]]
            } else {
                lappend lines [join [list sink $root $depth $kind $master $name $net 0 0 0 \
                    [format %.3f [expr {$pin_cap * 1e15}]] 0 0 0] \t]
            }
        }
    }
}
if {![llength $registers]} {
    fail "no register below the clock ports"
}

# Clock-pin power of the registers
# Every other register pin is held at its own duty, as in the power check, so that only the clock pin's
# internal power is left. This rewrites the activity and so comes last.
set stopped {}
foreach pin [get_pins -of_objects $registers] {
    if {[get_property $pin direction] ni {input output}} { continue }
    if {[llength [get_property $pin clocks]]} { continue }
    dict lappend stopped [lindex [get_property $pin activity] 1] $pin
}
dict for {duty pins} $stopped {
    set_power_activity -pins $pins -density 0 -duty $duty
}
foreach cell $registers line $register_lines {
    lassign [sta::instance_power $cell $sta_corner] internal switching leakage total
    lappend lines [join [concat $line [list [format %.6e $internal] 0 \
        [format %.6e $leakage]]] \t]
}

# Figures of a trial tree
if {$figures} {
    set by_master {}
    set clock_power {}
    foreach line $lines {
        lassign [split $line \t] type root depth kind master name net length area wire_cap pin_cap internal switching leakage
        if {$type eq "cell"} {
            dict incr by_master "$kind $master"
            dict set area_of "$kind $master" [expr {[dict exists $area_of "$kind $master"] ? [dict get $area_of "$kind $master"] + $area : $area}]
        }
        if {$type ne "net"} {
            set power [expr {$internal + $switching + $leakage}]
            dict set clock_power $kind [expr {[dict exists $clock_power $kind] ? [dict get $clock_power $kind] + $power : $power}]
        }
    }
    dict for {key count} $by_master {
        puts [format "figures: cells %-40s %5d  %8.2f um2" $key $count [dict get $area_of $key]]
    }
    dict for {kind power} $clock_power {
        puts [format "figures: power %s %s %-15s %.4f mW" $corner $scope $kind [expr {$power * 1e3}]]
    }
    set arrivals {}
    set worst_slew 0
    foreach line $lines {
        lassign [split $line \t] type root depth kind master name pin
        if {$type ne "sink" || $root ne "core_clk"} { continue }
        set sta_pin [sta::find_pin $name/$pin]
        if {![found $sta_pin]} { continue }
        lappend arrivals [get_property $sta_pin arrival_max_rise]
        set worst_slew [expr {max($worst_slew, [get_property $sta_pin slew_max])}]
    }
    foreach line $lines {
        lassign [split $line \t] type root depth kind master name net
        if {$type ne "cell"} { continue }
        foreach pin [get_pins -quiet -of_objects [sta::find_instance $name]] {
            if {![llength [get_property $pin clocks]]} { continue }
            set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
        }
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    puts [format "figures: clock %s latency %.1f to %.1f ps, skew %.1f ps, worst clock slew %.1f ps over %d sink pins" \
        $corner $earliest $latest [expr {$latest - $earliest}] $worst_slew [llength $arrivals]]
    puts [format "figures: slack %s setup %.1f ps, hold %.1f ps" $corner \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

file mkdir [file dirname $output]
set stream [open $output w]
puts $stream "# level $level database $database sdc $sdc spef $spef activity $activity scope $scope corner $corner"
puts $stream [join {type root depth kind master instance net_or_pin wire_um area_um2 wire_ff pin_ff internal_w switching_w leakage_w} \t]
foreach line $lines {
    puts $stream $line
}
close $stream
puts "tree: $level $scope: $cell_count clock cells, [llength $registers] registers, records in $output"
