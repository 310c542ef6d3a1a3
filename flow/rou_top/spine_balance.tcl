# Spine tree against the slices: the length of the delay chain below the H-tree centre

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# Rising arrival at a pin, midway between early and late, at one corner
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "spine: no core_clk arrival at $pin ($corner)"
    }
    expr {($early + $late) / 2.0}
}

proc slice_latency {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {core_clk\s+([0-9.]+)} $text -> latency]} {
        error "spine: no core_clk latency in $file"
    }
    return $latency
}

set ::slice_latency [dict create slow [slice_latency $::env(SLICE_LATENCY_SLOW)] \
    fast [slice_latency $::env(SLICE_LATENCY_FAST)]]

proc slice_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "rou_slice"} {
            lappend taps [$inst getName]
        }
    }
    lsort $taps
}

proc tap_arrivals {corner} {
    lmap slice [slice_taps] { pin_arrival $slice/core_clk $corner }
}

# Target of the spine: the mean tap arrival plus the slices' own latency
proc spine_offset {corner} {
    set taps [tap_arrivals $corner]
    set target [expr {[tcl::mathop::+ {*}$taps] / [llength $taps] + [dict get $::slice_latency $corner]}]
    expr {$target - [mean_clock_arrival core_clk $corner]}
}

# Parasitics after a change: placement or global-route estimates, or on the routed database (-routed) the
# extracted ones, where the timer estimates only the nets that a change left without their wires
proc refresh_parasitics {estimate} {
    if {$estimate ne "-routed"} {
        estimate_parasitics $estimate
    }
}

# The net that feeds the chain (htree.tcl)
set ::spine_feed $::env(TOP_SPINE_FEED)

# Cells and nets that a balance may reconnect: the feed, both delay chains and the SRAMs' own buffers. They are
# kept from repair between the balances, so each balance frees them first and keeps them again at its end.
proc clock_chain_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(spine_delay_|sram_clock_delay_|sram_clock_buffer_)} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc release_clock_chains {} {
    set cells [clock_chain_cells]
    if {[llength $cells]} {
        unset_dont_touch [get_cells $cells]
    }
    unset_dont_touch [get_nets $::spine_feed]
}

proc keep_clock_chains {} {
    set cells [clock_chain_cells]
    if {[llength $cells]} {
        set_dont_touch [get_cells $cells]
    }
    set_dont_touch [get_nets $::spine_feed]
}

# Chain buffers, from the feed down to the spine tree's root
proc spine_chain {} {
    set block [ord::get_db_block]
    set chain {}
    set net [$block findNet $::spine_feed]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match spine_delay_* [$inst getName]]} {
                set next $inst
            }
        }
        if {$next eq ""} {
            return $chain
        }
        lappend chain [$next getName]
        set net [[$next findITerm Y] getNet]
    }
}

# The chain is set at the slow corner, where setup is judged, one BUFx12f a stage. New stages go in at its head,
# and stages come out there; with none left, the feed drives the spine tree's root itself. Each round's line gives
# the offset and the chain's length, and the last line the offsets with one stage more and one stage less, which
# is the room that the balance has left either way.
proc balance_spine {estimate} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    release_clock_chains
    set stage_delay 22.0
    for {set round 0} {$round < 4} {incr round} {
        set chain [spine_chain]
        if {[llength $chain]} {
            set chain_delay [expr {[pin_arrival [lindex $chain end]/Y slow] - [pin_arrival [lindex $chain 0]/A slow]}]
            set stage_delay [expr {$chain_delay / [llength $chain]}]
        }
        set offset [spine_offset slow]
        set stages [expr {int(round($offset / $stage_delay))}]
        puts [format "spine: %s round %d, %d stages of %.1f ps, spine %.1f ps from its target, %+d stages" \
            $estimate $round [llength $chain] $stage_delay $offset $stages]
        if {$stages == 0 || ($stages < 0 && ![llength $chain])} {
            break
        }
        if {$estimate eq "-global_routing"} {
            global_route -start_incremental
        }
        set bar [$block findNet $::spine_feed]
        if {$stages > 0} {
            set centre [$block findInst htree_centre]
            lassign [[$centre findITerm Y] getAvgXY] found x y
            for {set index 0} {$index < $stages} {incr index} {
                set name spine_delay_[string index $estimate 1]${round}_$index
                set buffer [odb::dbInst_create $block $master $name]
                $buffer setLocation [expr {round($x) + 2000}] [expr {round($y) + ($index + 1) * 270}]
                $buffer setPlacementStatus PLACED
                set net [odb::dbNet_create $block ${name}_out]
                $net setSigType CLOCK
                foreach load [$bar getITerms] {
                    set inst [$load getInst]
                    if {[$load isInputSignal] && ([string match spine_delay_* [$inst getName]] ||
                        ![string match htree_* [$inst getName]])} {
                        $load disconnect
                        $load connect $net
                    }
                }
                [$buffer findITerm A] connect $bar
                [$buffer findITerm Y] connect $net
            }
        } else {
            set count [expr {min(-$stages, [llength $chain])}]
            foreach name [lrange $chain 0 [expr {$count - 1}]] {
                set head [$block findInst $name]
                set output [[$head findITerm Y] getNet]
                foreach load [$output getITerms] {
                    if {[$load isInputSignal]} {
                        $load disconnect
                        $load connect $bar
                    }
                }
                odb::dbInst_destroy $head
                odb::dbNet_destroy $output
            }
        }
        detailed_placement
        if {$estimate eq "-global_routing"} {
            global_route -end_incremental
        }
        refresh_parasitics $estimate
    }
    trim_spine_chain $estimate
    keep_clock_chains
    spine_room $estimate $stage_delay
}

# A BUFx12f stage is 25 to 33 ps, which leaves the spine up to half of that off the slices. The chain's head
# stage is then sized to the buffer that brings the spine nearest its target: a BUFx2 there is about 15 ps
# slower than a BUFx12f, a BUFx16f a few ps faster. With the chain empty and the spine early, one stage goes in
# first, since sizing can then slow it.
set ::spine_trim_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
proc trim_spine_chain {estimate} {
    set chain [spine_chain]
    if {![llength $chain] && [spine_offset slow] > 0} {
        add_spine_stage $estimate t
        set chain [spine_chain]
    }
    if {![llength $chain]} {
        return
    }
    set block [ord::get_db_block]
    set head [$block findInst [lindex $chain 0]]
    set tried {}
    foreach name [concat $::spine_trim_masters [[$head getMaster] getName]] {
        if {$estimate eq "-global_routing"} {
            global_route -start_incremental
        }
        $head swapMaster [[ord::get_db] findMaster $name]
        detailed_placement
        if {$estimate eq "-global_routing"} {
            global_route -end_incremental
        }
        refresh_parasitics $estimate
        dict set tried $name [spine_offset slow]
    }
    set best ""
    dict for {name offset} $tried {
        if {$best eq "" || abs($offset) < abs([dict get $tried $best])} {
            set best $name
        }
    }
    puts [format "spine: %s trim, head stage %s: %s" $estimate $best \
        [join [lmap {name offset} $tried { format "%s %+.1f" [string map {_ASAP7_75t_R ""} $name] $offset }] ", "]]
    if {$best ne [[$head getMaster] getName]} {
        if {$estimate eq "-global_routing"} {
            global_route -start_incremental
        }
        $head swapMaster [[ord::get_db] findMaster $best]
        detailed_placement
        if {$estimate eq "-global_routing"} {
            global_route -end_incremental
        }
        refresh_parasitics $estimate
    }
}

# One BUFx12f stage at the chain's head
proc add_spine_stage {estimate tag} {
    set block [ord::get_db_block]
    if {$estimate eq "-global_routing"} {
        global_route -start_incremental
    }
    set bar [$block findNet $::spine_feed]
    set centre [$block findInst htree_centre]
    lassign [[$centre findITerm Y] getAvgXY] found x y
    set name spine_delay_[string index $estimate 1]${tag}
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] $name]
    $buffer setLocation [expr {round($x) + 2000}] [expr {round($y) + 540}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach load [$bar getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $net
        }
    }
    [$buffer findITerm A] connect $bar
    [$buffer findITerm Y] connect $net
    detailed_placement
    if {$estimate eq "-global_routing"} {
        global_route -end_incremental
    }
    refresh_parasitics $estimate
}

# Room of the balance: the offset now, with one stage more, and with one stage less (none if the chain is empty)
proc spine_room {estimate stage_delay} {
    set offset [spine_offset slow]
    set length [llength [spine_chain]]
    set less [expr {$length ? [format %+.1f [expr {$offset + $stage_delay}]] : "none"}]
    puts [format "spine: %s room, %d stages of %.1f ps, spine %+.1f ps from its target, %+.1f with a stage more, %s with one less" \
        $estimate $length $stage_delay $offset [expr {$offset - $stage_delay}] $less]
}
