# Descriptor SRAM clocks, ahead of the registers' latency by TOP_SRAM_ADVANCE, from the spine's own tree
#
# The tree builder would put the SRAMs on a macro tree of their own, so their clock pins are off the tree while it
# is built (pre_cts.tcl). Hung on the spine's tree above the branch gates they were clocked about 290 ps ahead of
# the registers; releases 1.2 to 1.5 then balanced them through an 11-stage BUFx12f chain from the spine tree's
# root. The SRAMs' target is the spine's: the mean tap arrival plus the slices' own mean latency
# (spine_balance.tcl), less the advance, scaled by the slices' latency at FF.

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

# Descriptor SRAM clocks from the spine's own tree
#
# Release 1.6 gives the four SRAMs a tree level of their own: one buffer beside each SRAM's clock pin, all four
# fed by one stage at their centre, which hangs on the net of the spine's tree, above the branch gates, whose
# arrival puts the SRAMs nearest their goal. No chain is needed, and each SRAM's path has two cells beyond the
# tree's own levels. The stage's feed and size are then set from measured times.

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

proc driver_arrival {net} {
    set driver [net_driver_pin $net]
    pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" slow
}

# The SRAMs' goal: the spine's target less the advance
proc sram_goal {corner} {
    set taps [tap_arrivals $corner]
    expr {[tcl::mathop::+ {*}$taps] / [llength $taps] + [dict get $::slice_latency $corner] -
        $::env(TOP_SRAM_ADVANCE) * [dict get $::slice_latency $corner] / [dict get $::slice_latency slow]}
}

# Tree nets with their driver's arrival at SS and place
proc sram_candidates {} {
    set candidates {}
    foreach net [spine_tree_nets] {
        set driver [net_driver_pin $net]
        if {$driver ne ""} {
            lassign [$driver getAvgXY] found x y
            lappend candidates [list $net [driver_arrival $net] $x $y]
        }
    }
    return $candidates
}

# The candidate whose arrival is nearest WANTED, each micron from (X, Y) costing a tenth of a ps. The stage's
# size can slow the level by up to about 15 ps and hardly speed it, so an early net costs its distance from
# WANTED less 8 ps, and a late one three times its distance.
proc sram_pick {candidates wanted x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
        lassign $candidate net arrival cx cy
        set early [expr {$wanted - $arrival}]
        set miss [expr {$early >= 0 ? abs($early - 8.0) : 3.0 * (8.0 - $early)}]
        set cost [expr {$miss + 0.1 * (abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    return $best
}

# First call, after the tree. From the stage's input to the SRAMs' pins takes about 100 ps at SS (the stage into
# four buffer inputs and 20 to 30 um of wire each, then a BUFx12f into each SRAM's 25 fF).
set ::sram_level_delay 100.0
proc hang_srams_on_tree {} {
    release_clock_chains
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_driver_master]
    set x 0
    set y 0
    set feed [odb::dbNet_create $block sram_clock_feed]
    $feed setSigType CLOCK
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
        incr x [expr {round($pin_x)}]
        incr y [expr {round($pin_y)}]
        incr count
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_stage_master] sram_clock_delay_0]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    [$stage findITerm Y] connect $feed
    lassign [sram_pick [sram_candidates] [expr {[sram_goal slow] - $::sram_level_delay}] $x $y] net arrival
    [$stage findITerm A] connect $net
    puts [format "sram: %d SRAMs on a level of their own, its stage on %s (%.1f ps at SS), goal %.1f ps" $count \
        [$net getName] $arrival [sram_goal slow]]
}

proc sram_mean_pin_arrival {} {
    set times [lmap pin [sram_pins] { pin_arrival $pin slow }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Each later call: in up to three rounds, the stage moves to the tree net that brings the SRAMs' mean arrival
# nearest the goal; then the stage is sized, from BUFx2 to BUFx12f, to the size that brings it nearest.
set ::sram_trim_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
proc adjust_sram_stages {estimate} {
    release_clock_chains
    set block [ord::get_db_block]
    set stage [$block findInst sram_clock_delay_0]
    if {$stage eq "NULL"} {
        error "sram: no sram_clock_delay_0"
    }
    lassign [[$stage findITerm A] getAvgXY] found x y
    for {set round 0} {$round < 3} {incr round} {
        set offset [expr {[sram_goal slow] - [sram_mean_pin_arrival]}]
        if {abs($offset) <= 4.0} {
            break
        }
        set feed [[$stage findITerm A] getNet]
        lassign [sram_pick [sram_candidates] [expr {[driver_arrival $feed] + $offset}] $x $y] net arrival
        if {$net eq $feed} {
            break
        }
        if {$estimate eq "-global_routing"} {
            global_route -start_incremental
        }
        [$stage findITerm A] disconnect
        [$stage findITerm A] connect $net
        if {$estimate eq "-global_routing"} {
            global_route -end_incremental
        }
        refresh_parasitics $estimate
        puts [format "sram: %s round %d, SRAMs %+.1f ps off, stage onto %s (%.1f ps at SS)" $estimate $round \
            $offset [$net getName] $arrival]
    }
    set tried {}
    foreach name [concat $::sram_trim_masters [[$stage getMaster] getName]] {
        if {$estimate eq "-global_routing"} {
            global_route -start_incremental
        }
        $stage swapMaster [[ord::get_db] findMaster $name]
        detailed_placement
        if {$estimate eq "-global_routing"} {
            global_route -end_incremental
        }
        refresh_parasitics $estimate
        dict set tried $name [expr {[sram_goal slow] - [sram_mean_pin_arrival]}]
    }
    set best ""
    dict for {name offset} $tried {
        if {$best eq "" || abs($offset) < abs([dict get $tried $best])} {
            set best $name
        }
    }
    if {$best ne [[$stage getMaster] getName]} {
        if {$estimate eq "-global_routing"} {
            global_route -start_incremental
        }
        $stage swapMaster [[ord::get_db] findMaster $best]
        detailed_placement
        if {$estimate eq "-global_routing"} {
            global_route -end_incremental
        }
        refresh_parasitics $estimate
    }
    puts [format "sram: %s stage %s on %s" $estimate [string map {_ASAP7_75t_R ""} $best] [[[$stage findITerm A] getNet] getName]]
    keep_clock_chains
    foreach corner {slow fast} {
        set times [lmap pin [sram_pins] { format %.1f [pin_arrival $pin $corner] }]
        puts [format "sram: %s %s, SRAM clocks %s, %+.1f ps from the target (goal %.1f)" $estimate $corner \
            [join $times " "] [sram_offset $corner] [sram_goal $corner]]
    }
}
