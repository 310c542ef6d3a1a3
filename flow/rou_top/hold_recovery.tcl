# Hold cells taken back where their paths keep more than the margin without them
#
# Hold repair ran after the tree on placement estimates and again on global routes; on the extracted routed
# database some of its cells delay paths that no longer need them. Each hold cell (holdN) is tried in turn,
# those with the most slack first: its loads move onto its input net, and it goes if the worst hold slack
# through that net stays at the margin or above at both corners, else the loads move back. A net that lost a
# buffer keeps its old extraction, which gives the moved loads no wire, so the trial reads hold a little worse
# than it is. Cells on paths that the loaded constraints don't time (slack beyond 1 ns) are left alone here;
# the caller tries them under the mode that times them.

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

# Try each hold cell among NAMES (all if empty); returns the names of the cells that were left alone because
# the loaded constraints don't time them
proc recover_hold_cells {margin label {names {}}} {
    set block [ord::get_db_block]
    if {![info exists ::recovered_nets]} {
        set ::recovered_nets {}
    }
    set candidates {}
    set untimed {}
    set cells [expr {[llength $names] ? [lmap name $names { $block findInst $name }] : [hold_cells]}]
    foreach inst $cells {
        if {$inst eq "NULL"} {
            continue
        }
        set slack [hold_cell_slack $inst]
        if {![string is double -strict $slack] || $slack > 1000.0} {
            lappend untimed [$inst getName]
            continue
        }
        if {$slack >= $margin} {
            lappend candidates [list [$inst getName] $slack]
        }
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]
    set removed 0
    set area 0.0
    foreach candidate $candidates {
        lassign $candidate name
        set inst [$block findInst $name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [$output isDoNotTouch] || [$input isDoNotTouch]
            || [llength [$output getBTerms]] || [llength [$input getBTerms]]} {
            continue
        }
        set slack [hold_cell_slack $inst]
        if {![string is double -strict $slack] || $slack < $margin} {
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set worst [expr {$driver eq "" ? -1e9 :
            [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_min]}]
        if {[string is double -strict $worst] && $worst >= $margin} {
            [$inst findITerm A] disconnect
            set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            dict set ::recovered_nets [$input getName] 1
            incr removed
        } else {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output
            }
        }
    }
    puts [format "hold_recovery: %s, %d hold cells with %.1f ps or more, %d taken back (%.1f um2), %d not timed here" \
        $label [llength $candidates] $margin $removed $area [llength $untimed]]
    return $untimed
}
