# Hold cells taken back where their paths keep more than the margin without them
#
# Hold repair ran after the tree on placement estimates and again on global routes; on the extracted routed
# database some of its cells delay paths that no longer need them. Hold cells (holdN) that drive one another
# form a group, whose slack is the worst hold slack through any of them. From the end of each group, cells go
# while the group's slack less their delays (the early arc of each, as the timer has it) stays at the margin or
# above; the cell's loads move onto its input net. A cell whose loads take in a kept cell (a port buffer)
# stays. The timer then has the groups' nets without wires, which the caller's hold repair reads next and
# pads again where the estimate was short. Cells on paths that the loaded constraints don't time (slack beyond
# 1 ns) are left alone here; the caller tries them under the mode that times them.

proc hold_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc hold_cell_slack {inst} {
    get_property [get_pins [$inst getName]/Y] slack_min
}

proc hold_cell_delay {inst} {
    set edge [get_timing_edges -from [get_pins [$inst getName]/A] -to [get_pins [$inst getName]/Y]]
    expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}
}

# The hold cell that drives INST's input, if any
proc hold_cell_driver {inst} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^hold[0-9]+$} [[$iterm getInst] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc hold_group_root {name parents} {
    set seen {}
    while {[dict exists $parents $name] && [dict get $parents $name] ne "" && $name ni $seen} {
        lappend seen $name
        set name [dict get $parents $name]
    }
    return $name
}

# Try each hold cell among NAMES (all if empty); returns the names of the cells that were left alone because
# the loaded constraints don't time them
proc recover_hold_cells {margin label {names {}}} {
    set block [ord::get_db_block]
    if {![info exists ::recovered_nets]} {
        set ::recovered_nets {}
    }
    set cells [expr {[llength $names] ? [lmap name $names { $block findInst $name }] : [hold_cells]}]
    set untimed {}
    set slacks {}
    set parents {}
    foreach inst $cells {
        if {$inst eq "NULL"} {
            continue
        }
        set name [$inst getName]
        set slack [hold_cell_slack $inst]
        if {![string is double -strict $slack] || $slack > 1000.0} {
            lappend untimed $name
            continue
        }
        dict set slacks $name $slack
        dict set parents $name [hold_cell_driver $inst]
    }
    # Groups, each with its cells from the root down and its worst slack
    set groups {}
    dict for {name slack} $slacks {
        set root [hold_group_root $name $parents]
        dict lappend groups $root $name
    }
    set removed 0
    set area 0.0
    set tried 0
    dict for {root members} $groups {
        set worst 1e9
        foreach name $members {
            set worst [expr {min($worst, [dict get $slacks $name])}]
        }
        if {$worst < $margin} {
            continue
        }
        incr tried [llength $members]
        set room [expr {$worst - $margin}]
        # The group's last cells first: those nearest the endpoint
        set depth {}
        foreach name $members {
            set level 0
            set at $name
            while {[dict exists $parents $at] && [dict get $parents $at] ne "" && $level < 100} {
                set at [dict get $parents $at]
                incr level
            }
            lappend depth [list $name $level]
        }
        foreach entry [lsort -integer -decreasing -index 1 $depth] {
            set inst [$block findInst [lindex $entry 0]]
            set delay [hold_cell_delay $inst]
            if {$delay > $room} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            if {$input eq "NULL" || $output eq "NULL" || [$output isDoNotTouch] || [$input isDoNotTouch]
                || [llength [$output getBTerms]] || [$inst isDoNotTouch]} {
                continue
            }
            set loads {}
            set kept 0
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                    if {[[$iterm getInst] isDoNotTouch]} {
                        set kept 1
                    }
                }
            }
            if {$kept} {
                continue
            }
            [$inst findITerm A] disconnect
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $input
            }
            set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            dict set ::recovered_nets [$input getName] 1
            set room [expr {$room - $delay}]
            incr removed
        }
    }
    puts [format "hold_recovery: %s, %d hold cells in groups with %.1f ps or more, %d taken back (%.1f um2), %d not timed here" \
        $label $tried $margin $removed $area [llength $untimed]]
    return $untimed
}
