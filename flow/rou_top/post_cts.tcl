# H-tree, spine balanced to the slices, SRAM clocks onto the register tree, tap report, then the port budgets and
# repair

source $::env(TOP_FLOW_DIR)/htree.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

source $::env(TOP_FLOW_DIR)/spine_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_spine -placement

# SRAM clocks on the register tree
# Each SRAM gets a buffer of its own, driven from the net that feeds the nearest leaf buffer of the spine's tree,
# so that it is clocked with the registers that it talks to.
proc tree_leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match htree_* [$inst getName]]} {
                continue
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } else {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

set buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]
# The spine tree hangs from the last delay stage, or from the H-tree bar when the balance left none
set spine_net [$block findNet spine_clock]
if {$spine_net eq "NULL"} {
    set spine_net [$block findNet htree_bar]
}
set leaves [tree_leaf_nets $spine_net]
set count 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin
    set sram [$block findInst $inst_name]
    lassign [[$sram findITerm $pin] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net $leaves {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post_cts: no leaf buffer of the spine tree for $inst_name"
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent_net [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$count]
    set net [odb::dbNet_create $block sram_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    [$sram findITerm $pin] connect $net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "post_cts: %s on %s, fed like %s, %.1f um away" $inst_name [$buffer getName] \
        [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
    incr count
}
global_connect
detailed_placement
estimate_parasitics -placement

# Tap arrivals
# The H-tree's own report: the arrival at each slice clock pin at both corners, from placement estimates. The
# routed figures come from the extracted layout.
set report [open $::env(REPORTS_DIR)/htree_taps.txt w]
foreach corner {slow fast} {
    set taps [tap_arrivals $corner]
    set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    set line [format "%-5s taps %s  spread %.1f ps  spine %.1f ps from target" $corner \
        [join [lmap slice $::htree_taps time $taps { format "%s %.1f" $slice $time }] ", "] $spread \
        [spine_offset $corner]]
    puts $report $line
    puts "post_cts: $line"
}
close $report

# Port budgets against the built tree
# SDC_FILE is unset in this stage, so the constraints come under their own name. The SDC's create_clock makes the
# clock ideal again.
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
