# Descriptor SRAM clocks at the registers' latency: a delay chain from the spine tree's root, set at the slow
# corner from measured arrivals, as the spine's chain is
#
# The tree builder would put the SRAMs on a macro tree of their own, so their clock pins are off the tree while it
# is built (pre_cts.tcl). Hung on the spine's tree above the branch gates they were clocked about 290 ps ahead of
# the registers. Here they hang instead from one chain of buffers that starts on the spine tree's root net at the
# centre, where all four clock pins lie, and ends in one buffer for each SRAM beside its pin. The chain's length
# is set so that the mean arrival at the four pins equals the spine's target: the mean tap arrival plus the
# slices' own mean latency (spine_balance.tcl), which is also the mean arrival of the spine's registers. The
# chain follows the spine's chain, since it hangs below it. Stages go in and come out at the chain's head.

# BUFx12f stages scale between the corners like the spine's tree; BUFx4f stages left the SRAMs 20 ps early at
# FF, and the last one drove the four SRAM buffers with 108 ps of slew at SS.
set ::sram_stage_master BUFx12f_ASAP7_75t_R
set ::sram_driver_master BUFx12f_ASAP7_75t_R

# The spine tree's root net: the end of the spine's chain, or its feed when the chain is empty
proc spine_root_net {} {
    set block [ord::get_db_block]
    set chain [spine_chain]
    if {[llength $chain]} {
        return [[[$block findInst [lindex $chain end]] findITerm Y] getNet]
    }
    $block findNet $::spine_feed
}

# Chain stages, from the head down to the net that feeds the SRAMs' own buffers
proc sram_chain {} {
    set block [ord::get_db_block]
    set chain {}
    set net [spine_root_net]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match sram_clock_delay_* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $chain
        }
        lappend chain [$next getName]
        set net [[$next findITerm Y] getNet]
    }
}

# The net that the SRAMs' own buffers hang from
proc sram_chain_end {} {
    set chain [sram_chain]
    if {[llength $chain]} {
        return [[[[ord::get_db_block] findInst [lindex $chain end]] findITerm Y] getNet]
    }
    spine_root_net
}

# The SRAMs' clock pins, found by their buffers' nets, so that a later stage finds them too
proc sram_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {![regexp {^sram_clock_[0-9]+$} [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {![llength $pins]} {
        error "sram: no SRAM clock pin on an sram_clock net"
    }
    lsort $pins
}

proc sram_mean_arrival {corner} {
    set times [lmap pin [sram_pins] { pin_arrival $pin $corner }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc sram_offset {corner} {
    set taps [tap_arrivals $corner]
    set target [expr {[tcl::mathop::+ {*}$taps] / [llength $taps] + [dict get $::slice_latency $corner] -
        $::env(TOP_SRAM_ADVANCE) * [dict get $::slice_latency $corner] / [dict get $::slice_latency slow]}]
    expr {$target - [sram_mean_arrival $corner]}
}

# One buffer beside each SRAM's clock pin, fed from the chain's end (first call, after the tree)
proc hang_srams {} {
    release_clock_chains
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_driver_master]
    set feed [sram_chain_end]
    set count 0
    foreach entry $::sram_clock_pins {
        lassign $entry inst_name pin
        set sram [$block findInst $inst_name]
        lassign [[$sram findITerm $pin] getAvgXY] found pin_x pin_y
        set buffer [odb::dbInst_create $block $master sram_clock_buffer_$count]
        set net [odb::dbNet_create $block sram_clock_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        [$sram findITerm $pin] connect $net
        $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $buffer setPlacementStatus PLACED
        puts "sram: $inst_name on [$buffer getName]"
        incr count
    }
}

# Set the chain's length at the slow corner, in up to four rounds
proc balance_srams {estimate} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::sram_stage_master]
    release_clock_chains
    set stage_delay 22.0
    for {set round 0} {$round < 4} {incr round} {
        set chain [sram_chain]
        if {[llength $chain]} {
            set chain_delay [expr {[pin_arrival [lindex $chain end]/Y slow] - [pin_arrival [lindex $chain 0]/A slow]}]
            set stage_delay [expr {$chain_delay / [llength $chain]}]
        }
        set offset [sram_offset slow]
        set stages [expr {int(round($offset / $stage_delay))}]
        puts [format "sram: %s round %d, %d stages of %.1f ps, SRAMs %+.1f ps from the target, %+d stages" \
            $estimate $round [llength $chain] $stage_delay $offset $stages]
        if {$stages == 0 || ($stages < 0 && ![llength $chain])} {
            break
        }
        if {$estimate eq "-global_routing"} {
            global_route -start_incremental
        }
        set head_net [spine_root_net]
        if {$stages > 0} {
            # New stages stand in a column beside the centre, above the bar
            set centre [$block findInst htree_centre]
            lassign [[$centre findITerm Y] getAvgXY] found x y
            set first [llength $chain]
            for {set index 0} {$index < $stages} {incr index} {
                set name sram_clock_delay_[string index $estimate 1]${round}_$index
                set buffer [odb::dbInst_create $block $master $name]
                $buffer setLocation [expr {round($x) - 6 * $dbu}] [expr {round($y) + ($first + $index + 1) * 270}]
                $buffer setPlacementStatus PLACED
                set net [odb::dbNet_create $block ${name}_out]
                $net setSigType CLOCK
                foreach load [$head_net getITerms] {
                    set inst [$load getInst]
                    if {[$load isInputSignal] && ([string match sram_clock_delay_* [$inst getName]] ||
                        [string match sram_clock_buffer_* [$inst getName]])} {
                        $load disconnect
                        $load connect $net
                    }
                }
                [$buffer findITerm A] connect $head_net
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
                        $load connect $head_net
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
        estimate_parasitics $estimate
    }
    set chain [sram_chain]
    keep_clock_chains
    foreach corner {slow fast} {
        set times [lmap pin [sram_pins] { format %.1f [pin_arrival $pin $corner] }]
        puts [format "sram: %s %s, %d stages, SRAM clocks %s, %+.1f ps from the target" $estimate $corner \
            [llength $chain] [join $times " "] [sram_offset $corner]]
    }
}

# Descriptor SRAM clocks from the spine's own tree
#
# Release 1.6 hangs each SRAM's buffer on the net of the spine's tree, above the branch gates, whose arrival
# puts the SRAM nearest its target, so that no chain is needed; at most one delay stage goes between that net
# and the buffer, which makes two cells beyond the tree's own levels.

# Nets of the spine's tree above its clock gates, from the root down through the tree builder's buffers
proc spine_tree_nets {} {
    set nets {}
    set pending [list [spine_root_net]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                && ![string match sram_clock_* [$inst getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

proc net_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The SRAMs' goal at the slow corner: the spine's target less the advance
proc sram_goal {corner} {
    set taps [tap_arrivals $corner]
    expr {[tcl::mathop::+ {*}$taps] / [llength $taps] + [dict get $::slice_latency $corner] -
        $::env(TOP_SRAM_ADVANCE) * [dict get $::slice_latency $corner] / [dict get $::slice_latency slow]}
}

# First call, after the tree: each SRAM's buffer on the tree net that fits it best. From a tree net's driver to
# the SRAM's pin takes about 50 ps at SS (a BUFx12f into the SRAM's 25 fF, and the wire to it: 53 to 56 ps
# from 22 to 70 um in the first placement of 1.6). An SRAM early by more than half a stage gets a delay stage
# later, so a candidate's error is its distance from the goal with or without that stage; each micron between
# the net's driver and the pin costs a fifth of a ps more, and a net that would leave the SRAM late is not taken.
set ::sram_buffer_delay 50.0
set ::sram_cost_per_um 0.2
set ::sram_stage_delay 22.0
proc hang_srams_on_tree {} {
    release_clock_chains
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::sram_driver_master]
    set goal [sram_goal slow]
    set candidates {}
    foreach net [spine_tree_nets] {
        set driver [net_driver_pin $net]
        if {$driver eq ""} {
            continue
        }
        set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        lassign [$driver getAvgXY] found x y
        lappend candidates [list $net [pin_arrival $pin slow] $x $y]
    }
    set count 0
    foreach entry $::sram_clock_pins {
        lassign $entry inst_name pin
        set sram [$block findInst $inst_name]
        lassign [[$sram findITerm $pin] getAvgXY] found pin_x pin_y
        set best ""
        set best_cost 1e9
        foreach candidate $candidates {
            lassign $candidate net arrival x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set early [expr {$goal - ($arrival + $::sram_buffer_delay)}]
            if {$early < -$::sram_stage_delay / 2} {
                continue
            }
            set error [expr {$early <= $::sram_stage_delay / 2 ? abs($early) : abs($early - $::sram_stage_delay)}]
            set cost [expr {$error + $::sram_cost_per_um * $distance}]
            if {$cost < $best_cost} {
                set best $candidate
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            error "sram: no net of the spine's tree is early enough for $inst_name"
        }
        lassign $best net arrival x y
        set buffer [odb::dbInst_create $block $master sram_clock_buffer_$count]
        set out [odb::dbNet_create $block sram_clock_$count]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        [$sram findITerm $pin] connect $out
        $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $buffer setPlacementStatus PLACED
        puts [format "sram: %s on %s from %s (%.1f ps at SS, %.1f um away), goal %.1f ps" $inst_name \
            [$buffer getName] [$net getName] $arrival \
            [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}] $goal]
        incr count
    }
}

# The delay stage between an SRAM's buffer and its tree net, if any
proc sram_delay_stage {buffer} {
    set net [[$buffer findITerm A] getNet]
    set driver [net_driver_pin $net]
    if {$driver ne "" && [string match sram_clock_delay_* [[$driver getInst] getName]]} {
        return [$driver getInst]
    }
    return ""
}

# Each later call: an SRAM more than half a stage early gets one delay stage, and one more than half a stage late
# loses its stage, so that the path keeps at most the buffer and one stage
proc adjust_sram_stages {estimate} {
    release_clock_chains
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::sram_stage_master]
    set stage_delay $::sram_stage_delay
    set goal [sram_goal slow]
    set changed 0
    if {$estimate eq "-global_routing"} {
        global_route -start_incremental
    }
    foreach inst [$block getInsts] {
        if {![regexp {^sram_clock_buffer_([0-9]+)$} [$inst getName] -> index]} {
            continue
        }
        set arrival [pin_arrival [$inst getName]/Y slow]
        set offset [expr {$goal - $arrival}]
        set stage [sram_delay_stage $inst]
        if {$offset > $stage_delay / 2 && $stage eq ""} {
            set feed [[$inst findITerm A] getNet]
            lassign [[$inst findITerm A] getAvgXY] found x y
            set name sram_clock_delay_$index
            set delay [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_out]
            $net setSigType CLOCK
            [$inst findITerm A] disconnect
            [$delay findITerm A] connect $feed
            [$delay findITerm Y] connect $net
            [$inst findITerm A] connect $net
            $delay setLocation [expr {round($x) - 2 * $dbu}] [expr {round($y)}]
            $delay setPlacementStatus PLACED
            incr changed
            puts [format "sram: %s %+.1f ps from its goal, a delay stage added" [$inst getName] $offset]
        } elseif {$offset < -$stage_delay / 2 && $stage ne ""} {
            set feed [[$stage findITerm A] getNet]
            set net [[$stage findITerm Y] getNet]
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect $feed
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $net
            incr changed
            puts [format "sram: %s %+.1f ps from its goal, its delay stage taken out" [$inst getName] $offset]
        }
    }
    if {$changed} {
        detailed_placement
    }
    if {$estimate eq "-global_routing"} {
        global_route -end_incremental
    }
    estimate_parasitics $estimate
    keep_clock_chains
    foreach corner {slow fast} {
        set times [lmap pin [sram_pins] { format %.1f [pin_arrival $pin $corner] }]
        puts [format "sram: %s %s, SRAM clocks %s, %+.1f ps from the target (goal %.1f)" $estimate $corner \
            [join $times " "] [sram_offset $corner] [sram_goal $corner]]
    }
}
