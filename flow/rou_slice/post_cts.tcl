# SRAM clocks onto the register tree at the registers' latency, then the port budgets and repair

# Leaf nets of the buffer tree below a clock net, those that reach
# registers or clock gates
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

# Each SRAM gets a clock buffer of its own, driven from the net that feeds
# the nearest leaf buffer of its clock, so that it is clocked with the
# registers that it talks to and stays on the same enable. Its clock pins
# take 25 fF each, and hung on a leaf net they slowed that leaf's registers
# to 124 ps of slew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set pins_of {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin root_name
    dict lappend pins_of [list $inst_name $root_name] $pin
}
set leaves_of {}
set count 0
dict for {key pins} $pins_of {
    lassign $key inst_name root_name
    if {![dict exists $leaves_of $root_name]} {
        dict set leaves_of $root_name [tree_leaf_nets [$block findNet $root_name]]
    }
    set sram [$block findInst $inst_name]
    lassign [[$sram findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y

    set best ""
    set best_distance 0
    foreach net [dict get $leaves_of $root_name] {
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
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent_net [[$leaf_buffer findITerm A] getNet]

    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$count]
    set net [odb::dbNet_create $block sram_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$sram findITerm $pin] connect $net
    }
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s, fed like %s, %.1f um away" $inst_name [$buffer getName] \
        [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
    incr count
}
global_connect
detailed_placement

# Each SRAM's clock at the registers' latency
source [file join [file dirname [info script]] sram_balance.tcl]
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set count 0
dict for {key pins} $pins_of {
    lassign $key inst_name root_name
    balance_sram [$block findInst sram_clock_buffer_$count] [lmap pin $pins { format %s/%s $inst_name $pin }]
    incr count
}
foreach corner {slow fast} {
    set count 0
    set line {}
    dict for {key pins} $pins_of {
        lassign $key inst_name root_name
        lappend line [format "%s %.1f" $inst_name [pin_arrival $inst_name/[lindex $pins 0] $corner]]
        incr count
    }
    puts [format "sram: %s, mean register %.1f ps, SRAM clocks %s" $corner [mean_clock_arrival core_clk $corner] [join $line ", "]]
}

source [file join [file dirname [info script]] .. common spare_protect.tcl]

# Port budgets against the built tree
# SDC_FILE is unset in this stage, so the constraints come under their own
# name. The SDC's create_clock makes the clock ideal again.
set ::clock_tree_built 1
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
