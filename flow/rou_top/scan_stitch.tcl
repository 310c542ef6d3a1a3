# Top scan chains, stitched by location after the first global placement

# The 36 chains shift together from the top's ports. scan_in[32..35] start the top's own four chains, which
# end on scan_out[32..35]. scan_in[8i+j] starts a top segment that ends at u_slice<i>/scan_in[j], ahead of
# that slice chain. Segments and top chains are sized so that every chain comes out at the mean length, give
# or take the spread of the slice chains.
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
        set pin [$inst findITerm "scan_in\[$j\]"]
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
# Within a chain the flops run from its scan_in port on the south edge towards the chain's end, the test clock
# mux's domain first, and a lockup latch follows every change of clock root and the last flop of every segment.
set position 0
set report {}
foreach sink $sinks {
    lassign $sink angle kind index slice_pin length
    set members [lrange $ranked $position [expr {$position + $length - 1}]]
    incr position $length

    # A segment runs from the south edge towards its slice pin, a top chain out from the south edge.
    set end_x $centre_x
    set end_y 0
    if {$kind eq "segment"} {
        set box [$slice_pin getBBox]
        set end_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set end_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set keyed {}
    foreach entry $members {
        lassign $entry a inst x y
        set root [clock_root [$inst findITerm CLK]]
        set from_start [expr {hypot($x - $centre_x, $y)}]
        set to_end [expr {$kind eq "segment" ? hypot($x - $end_x, $y - $end_y) : 0}]
        lappend keyed [list [expr {$root eq "core_clk"}] [expr {$from_start - $to_end}] $inst $root]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    set net [port_net $block "scan_in\[$index\]"]
    if {$kind eq "segment"} {
        set old [$slice_pin getNet]
        if {$old ne "NULL"} {
            $slice_pin disconnect
        }
    }
    set previous ""
    set previous_root ""
    set latches 0
    foreach item $keyed {
        lassign $item core distance inst root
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
        if {$previous ne ""} {
            set net [add_lockup $block $lockup_master $previous]
            incr latches
        }
        $slice_pin connect $net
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
    lappend report [format "%-4s scan_in\[%d\] %5d flops %2d lockup latches" $kind $index [llength $keyed] $latches]
}

set report_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report_file "top scan flops $total, segment length $segment_length, slice chain length $slice_length"
foreach line [lsort -dictionary $report] {
    puts $report_file $line
}
close $report_file
puts "scan stitch: $total flops in $chain_count chains, $::lockup_count lockup latches"
