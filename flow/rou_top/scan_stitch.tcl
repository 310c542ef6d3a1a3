# Top scan chains, stitched by location after the first global placement

# The 36 chains shift together from the top's ports. scan_in[32..35] start the top's own four chains, which
# end on scan_out[32..35]. scan_in[8i+j] drives u_slice<i>/scan_in[j] as in the RTL, and a top segment follows
# that slice chain from u_slice<i>/scan_out[j] to scan_out[8i+j]. The segments come after the slice chains,
# so that every scan_out port is driven by a top flop: a slice's last flop could not reach a port on the far
# edge within the output budget. Segments and top chains are sized so that every chain comes out at the mean
# length, give or take the spread of the slice chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set slice_chains $::env(SLICE_SCAN_CHAINS)
set slice_length $::env(SLICE_CHAIN_LENGTH)
set top_chains $::env(TOP_SCAN_CHAINS)
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock root of a flop: back through clock buffers, inverters and gates to a port or to the first cell with
# several inputs (the test clock mux).
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return "undriven:[$net getName]"
        }
        set cell [$driver getInst]
        set inputs {}
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        set master_name [[$cell getMaster] getName]
        if {[regexp {^ICG} $master_name]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [$cell getName]
        }
    }
}

# Branch gate of a flop: the clock gate nearest the root on its clock path, or "ungated"
proc branch_gate {iterm} {
    set net [$iterm getNet]
    set gate ungated
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {[regexp {^ICG} [[$cell getMaster] getName]]} {
            set gate [$cell getName]
            set net [[$cell findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    return $gate
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
    }
    return $net
}

set ::lockup_count 0
proc add_lockup {block master after_flop} {
    set latch [odb::dbInst_create $block $master "scan_lockup_$::lockup_count"]
    incr ::lockup_count
    lassign [centre $after_flop] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect [[$after_flop findITerm QN] getNet]
    [$latch findITerm CLK] connect [[$after_flop findITerm CLK] getNet]
    set out [odb::dbNet_create $block "scan_lockup_net_$::lockup_count"]
    [$latch findITerm Q] connect $out
    return $out
}

# Lockup latch at the start of a segment, clocked like the segment's first flop, so that the slice's last flop
# and the top's first flop never sample on the same edge
proc add_lockup_before {block master first_flop in_net} {
    set latch [odb::dbInst_create $block $master "scan_lockup_$::lockup_count"]
    incr ::lockup_count
    lassign [centre $first_flop] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $in_net
    [$latch findITerm CLK] connect [[$first_flop findITerm CLK] getNet]
    set out [odb::dbNet_create $block "scan_lockup_net_$::lockup_count"]
    [$latch findITerm Q] connect $out
    return $out
}

# Drivers left with no load after a port moves to its chain
# A tie net left behind under the port's name, which may still feed SRAM data
# pins, takes another name: a DEF reader would join it to the port by name.
proc rename_port_net {block net index} {
    if {![regexp {^scan_out\[} [$net getName]]} {
        return
    }
    set name "scan_out_tie_$index"
    if {[$block findNet $name] ne "NULL"} {
        error "scan stitch: net $name exists already"
    }
    $net rename $name
}

proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            return
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        if {![regexp {^(BUF|INV|TIE)} [[[$driver getInst] getMaster] getName]]} {
            return
        }
        set cell [$driver getInst]
        set next "NULL"
        set input [$cell findITerm A]
        if {$input ne "NULL"} {
            set next [$input getNet]
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $next
    }
}

# Top scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFHx} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend flops $inst
    }
}
set total [llength $flops]
if {$total == 0} {
    error "no unstitched scan flops at the top"
}

# Chain sizes
set chain_count [expr {$slice_chains * 4 + $top_chains}]
set segment_length [expr {max(0, int(floor(($total - $top_chains * $slice_length) / double($chain_count))))}]
set remainder [expr {$total - $segment_length * $slice_chains * 4}]

# Sinks, in order of angle around the spine's centre
source $::env(TOP_FLOW_DIR)/outline.tcl
set centre_x [expr {$die_width * $dbu / 2}]
set centre_y [expr {($arm_bottom + $arm_top) * $dbu / 2}]
set ::spine_centre [list $centre_x $centre_y]
proc angle_of {x y} {
    lassign $::spine_centre centre_x centre_y
    set a [expr {atan2($y - $centre_y, $x - $centre_x)}]
    expr {$a < 0 ? $a + 2 * acos(-1) : $a}
}

set sinks {}
for {set slice 0} {$slice < 4} {incr slice} {
    set inst [$block findInst u_slice$slice]
    if {$inst eq "NULL"} {
        error "no instance u_slice$slice"
    }
    for {set j 0} {$j < $slice_chains} {incr j} {
        set pin [$inst findITerm "scan_out\[$j\]"]
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend sinks [list [angle_of $x $y] segment [expr {$slice * $slice_chains + $j}] $pin $segment_length]
    }
}
for {set k 0} {$k < $top_chains} {incr k} {
    set length [expr {$remainder / $top_chains + ($k < $remainder % $top_chains)}]
    lappend sinks [list [angle_of $centre_x 0] top [expr {$slice_chains * 4 + $k}] "" $length]
}
set sinks [lsort -real -index 0 $sinks]

# Flops by angle, cut into sectors in the order of the sinks
set ranked {}
foreach inst $flops {
    lassign [centre $inst] x y
    lappend ranked [list [angle_of $x $y] $inst $x $y]
}
set ranked [lsort -real -index 0 $ranked]
set start_angle [lindex $sinks 0 0]
set first 0
foreach entry $ranked {
    if {[lindex $entry 0] >= $start_angle - acos(-1) / 8} {
        break
    }
    incr first
}
set ranked [concat [lrange $ranked $first end] [lrange $ranked 0 [expr {$first - 1}]]]

# Stitch each chain
# Within a chain the flops run from its start towards the south edge, the test clock mux's domain first, and
# a lockup latch follows every change of clock root and stands at the start of every segment. The flops of one
# branch gate follow each other, its group placed by its members' mean distance along the chain: below
# different branch gates two flops share only the spine's tree above the gates, and a shift path between them
# took more hold delay than one under the same gate (release 1.1's hold cells by class of path).
set position 0
set report {}
foreach sink $sinks {
    lassign $sink angle kind index slice_pin length
    set members [lrange $ranked $position [expr {$position + $length - 1}]]
    incr position $length

    # A segment runs from its slice's scan_out pin towards the south edge, a top chain out from the south edge
    # and back.
    set start_x $centre_x
    set start_y 0
    if {$kind eq "segment"} {
        set box [$slice_pin getBBox]
        set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set keyed {}
    set group_sum {}
    set group_count {}
    foreach entry $members {
        lassign $entry a inst x y
        set root [clock_root [$inst findITerm CLK]]
        set gate "$root [branch_gate [$inst findITerm CLK]]"
        set from_start [expr {hypot($x - $start_x, $y - $start_y)}]
        set to_end [expr {$kind eq "segment" ? hypot($x - $centre_x, $y) : 0}]
        set distance [expr {$from_start - $to_end}]
        lappend keyed [list [expr {$root eq "core_clk"}] $distance $inst $root $gate]
        dict set group_sum $gate [expr {[dict exists $group_sum $gate] ? [dict get $group_sum $gate] + $distance : $distance}]
        dict incr group_count $gate
    }
    set keyed [lmap item $keyed {
        set gate [lindex $item 4]
        linsert $item 1 [expr {[dict get $group_sum $gate] / [dict get $group_count $gate]}]
    }]
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set keyed [lmap item $keyed { lreplace $item 1 1 }]

    # A chain that would start in the test clock mux's domain starts with its first core_clk flop instead, so
    # that scan_in only ever reaches core_clk logic. A port path into that domain would be a crossing, whose
    # 1 ns bound in func counts the port's budget and clock latency as data delay.
    set first_core [lsearch -exact -index 3 $keyed core_clk]
    if {$kind ne "segment" && $first_core > 0} {
        set keyed [linsert [lreplace $keyed $first_core $first_core] 0 [lindex $keyed $first_core]]
    }
    set groups [llength [lsort -unique [lmap item $keyed { lindex $item 4 }]]]

    set latches 0
    if {$kind eq "segment"} {
        set out_port [$block findBTerm "scan_out\[$index\]"]
        set port_old [$out_port getNet]
        if {$port_old ne "NULL"} {
            $out_port disconnect
            rename_port_net $block $port_old $index
            remove_dead_drivers $port_old
        }
        set net [$slice_pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "u_slice_scan_out_$index"]
            $slice_pin connect $net
        }
        if {[llength $keyed] > 0} {
            set net [add_lockup_before $block $lockup_master [lindex $keyed 0 2] $net]
            incr latches
        }
    } else {
        set net [port_net $block "scan_in\[$index\]"]
    }
    set previous ""
    set previous_root ""
    foreach item $keyed {
        lassign $item core distance inst root gate
        if {$previous ne "" && $root ne $previous_root} {
            set net [add_lockup $block $lockup_master $previous]
            incr latches
        }
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $net
        }
        set previous $inst
        set previous_root $root
    }
    if {$kind eq "segment"} {
        $out_port connect $net
    } else {
        set out_port [$block findBTerm "scan_out\[$index\]"]
        set tie_net [$out_port getNet]
        if {$tie_net ne "NULL"} {
            $out_port disconnect
            foreach pin [$tie_net getITerms] {
                set cell [$pin getInst]
                if {[regexp {^TIE} [[$cell getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                    odb::dbInst_destroy $cell
                }
            }
            if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
                odb::dbNet_destroy $tie_net
            }
        }
        $out_port connect $net
    }
    lappend report [format "%-4s scan_in\[%d\] %5d flops %2d lockup latches %2d clock groups" $kind $index \
        [llength $keyed] $latches $groups]
}

set report_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report_file "top scan flops $total, segment length $segment_length, slice chain length $slice_length"
foreach line [lsort -dictionary $report] {
    puts $report_file $line
}
close $report_file
puts "scan stitch: $total flops in $chain_count chains, $::lockup_count lockup latches"
