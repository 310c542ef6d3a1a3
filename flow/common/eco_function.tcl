# Functional ECO on a routed level: the patched logic goes into the routed database, nothing else moves

# The target netlist is the routed netlist with the patched synthesis's cones at every register, clock gate and
# SRAM input. The netlist update keeps every cell that still serves and adds only what the patched logic needs.
# New cells are put beside their fan-in, legalized with every start cell locked, and only the nets that the ECO
# touches are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Functional constraints against the built tree, with the test pins held as in sign-off's func mode
proc read_mode {sdc} {
    set ::clock_tree_built 1
    catch {unset ::env(LAYOUT_TEST_PINS_FREE)}
    source $sdc
    set_propagated_clock [all_clocks]
}
read_mode $::env(ECO_SDC)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# Start state
set start {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER}} {
        continue
    }
    dict set start [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set start_connections {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set start_connections "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
        }
    }
}

# Target netlist
write_verilog $results/eco_routed.v
exec python3 $::env(ECO_NETLIST_SCRIPT) --routed $results/eco_routed.v --patched $::env(ECO_PATCHED) \
    --macro-lefs {*}$::env(ECO_MACRO_LEFS) --out $results/eco_target.v --tcl $results/eco_clocks.tcl >@ stdout
set ::eco_clock_sibling {}
set ::eco_chain_anchor {}
source $results/eco_clocks.tcl

# Netlist update among the routed cells
remove_fillers
global_route -start_incremental
source $::env(ECO_NETLIST_UPDATE)
eco_update_netlist $results/eco_target.v

set added {}
set removed {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $start $name] 2] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
dict for {name state} $start {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed "$name [lindex $state 2]"
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized by the netlist update"

# Places beside the fan-in: the mean of the drivers of each new cell's inputs, or of its loads where every
# driver is new too. Cells are placed in order, so a chain of new cells follows its placed drivers.
set placed_new {}
set waiting $added
for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
    set still {}
    foreach inst $waiting {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [$other getInst] ne $inst} {
                        set other_inst [$other getInst]
                        if {[dict exists $start [$other_inst getName]] || [dict exists $placed_new [$other_inst getName]]} {
                            lappend points [$other_inst getLocation]
                        }
                    }
                }
            }
        }
        if {[llength $points] == 0 && $pass >= 10} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isOutputSignal]} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst ne $inst && ([dict exists $start [$other_inst getName]] || [dict exists $placed_new [$other_inst getName]])} {
                        lappend points [$other_inst getLocation]
                    }
                }
            }
        }
        if {[llength $points] == 0} {
            lappend still $inst
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
        dict set placed_new [$inst getName] 1
    }
    set waiting $still
}
if {[llength $waiting] > 0} {
    puts "eco: ERROR [llength $waiting] new cells have no placed neighbour, first [[lindex $waiting 0] getName]"
    exit 1
}

# Legal sites for new cells only: every start cell is locked while the placer runs
proc legalize_new {block start} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_new $block $start

# New registers hang from the leaf of the register they sit beside in the chain, the same bit of the
# neighbouring counter, so that their paths see the clock arrivals that the neighbour's paths were closed with
foreach inst $added {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $::eco_clock_sibling $name]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] leaf_x leaf_y
            puts "eco: $name clocked from [$net getName] like [dict get $::eco_clock_sibling $name],\
                [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / 1000.0}] um from its leaf buffer"
        }
    }
}

# Nets to route again: every net on a new or resized cell, and every net whose pins changed since the start
proc touched_nets {block start start_connections removed} {
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set new_or_resized [expr {![dict exists $start $name] || [lindex [dict get $start $name] 2] ne [[$inst getMaster] getName]}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set key "$name/[[$iterm getMTerm] getName]"
            set before [expr {[dict exists $start_connections $key] ? [dict get $start_connections $key] : ""}]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ($new_or_resized || [$net getName] ne $before)} {
                dict set touched [$net getName] $net
            }
            if {$before ne "" && ($net eq "NULL" || [$net getName] ne $before)} {
                set old [$block findNet $before]
                if {$old ne "NULL"} {
                    dict set touched $before $old
                }
            }
        }
    }
    foreach entry $removed {
        set name [lindex $entry 0]
        dict for {key net_name} $start_connections {
            if {[string first "$name/" $key] == 0} {
                set net [$block findNet $net_name]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched $net_name $net
                }
            }
        }
    }
    return $touched
}

proc route_touched {block touched} {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
}

proc extracted_timing {stem} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$stem.spef
    read_spef $::env(RESULTS_DIR)/$stem.spef
    puts "eco: $stem"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}

set touched [touched_nets $block $start $start_connections $removed]
puts "eco: [dict size $touched] nets to route"
route_touched $block $touched
extracted_timing eco_routed

# Repair on extracted wires. Start cells, and the start nets that the ECO left alone, are dont_touch meanwhile,
# so the repair sizes and buffers only the new logic and never moves a start cell. The new logic is given the
# setup margin that the start layout's own paths were closed with; a hold repair runs only where a path misses,
# since a margin would pad paths that the ECO never touched. The scan shift's hold is repaired in its own
# constraints afterwards.
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
set start_nets {}
dict for {key net_name} $start_connections {
    dict set start_nets $net_name 1
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && ![dict exists $touched $name] && ![$net isDoNotTouch]
        && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
global_route -start_incremental
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 0 -verbose
}
read_mode $::env(ECO_SDC_SHIFT)
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 0 -verbose
}
read_mode $::env(ECO_SDC)
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
legalize_new $block $start

set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $start $name] 2] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set touched [touched_nets $block $start $start_connections $removed]
route_touched $block $touched
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Start cells that moved would break the frozen placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lrange [dict get $start $name] 0 1] ne [$inst getLocation]} {
        incr moved
        puts "eco: start cell $name moved"
    }
}

# Figures and the cells that went
set out [open $reports/eco_cells.txt w]
puts $out "cells_added [llength $added]"
puts $out "cells_removed [llength $removed]"
puts $out "cells_resized [llength $resized]"
puts $out "cells_moved $moved"
puts $out "nets_rerouted [dict size $touched]"
foreach inst $added {
    puts $out "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach entry $removed {
    puts $out "removed $entry"
}
foreach inst $resized {
    puts $out "resized [$inst getName] [lindex [dict get $start [$inst getName]] 2] [[$inst getMaster] getName]"
}
close $out
puts "eco: [llength $added] added, [llength $removed] removed, [llength $resized] resized, $moved start cells moved, [dict size $touched] nets routed again"

extracted_timing eco_repaired
read_mode $::env(ECO_SDC_SHIFT)
puts "eco: shift"
report_worst_slack -min
read_mode $::env(ECO_SDC)

write_db $results/6_1_fill.odb
