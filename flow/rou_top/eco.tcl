# Hold stage on the routed top, on extracted wires, in both modes, then slew repair
#
# This is where hold slack is known. Hold is repaired to the routed margin in func (the flow's own SDC, with the
# test pins held as sign-off holds them) and then in shift, where the register port's inputs count from core_clk and its domain is
# clocked from core_clk through the test mux, about 80 ps later at FF than the spine's mean. The hold cells that
# repair on estimates put in and whose paths keep the margin without them are then taken back. Hold repair may
# not take a path's setup slack below HOLD_SETUP_MARGIN: HB cells are slow at SS, and one on the dispatch
# ready path left flat setup at +49.4 ps.
# (hold_recovery.tcl), and both modes are repaired once more. Power is then recovered on paths with setup slack
# to spare. The changed nets are routed again, and a last round sizes the paths that routing left under the
# setup margin.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TOP_FLOW_DIR)/hold_recovery.tcl

# Extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

set ::clock_tree_built 1
# In func the test pins are held at 0, as sign-off holds them. With them free, the func hold repair put 16 hold
# cells on test_mode for the clock mux's gating check in the register port, which neither mode times. Shift
# paths are repaired in shift.
proc load_mode {mode} {
    unset_case_analysis [get_ports {test_mode scan_en core_rst_n cfg_rst_n}]
    if {$mode eq "func"} {
        source $::env(LAYOUT_SDC)
        set_case_analysis 0 [get_ports {test_mode scan_en}]
    } else {
        source $::env(ECO_SDC)
    }
    set_propagated_clock [all_clocks]
}
set margin $::env(ROUTED_HOLD_MARGIN)
set block [ord::get_db_block]
remove_fillers
set routed_cells {}
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
puts "eco: [llength [hold_cells]] hold cells from the earlier stages"
global_route -start_incremental

# Spine and descriptor SRAM clocks balanced again on the extracted wires, which put the spine's tree 20 to 30 ps
# earlier than the global routes did once the tree was built for power. A clock net whose pins change here is
# routed again with the rest.
proc clock_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
                format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
        }
    }
    return $pins
}
load_mode func
set clock_pins_before [clock_net_pins]
source $::env(TOP_FLOW_DIR)/spine_balance.tcl
balance_spine -routed
source $::env(TOP_FLOW_DIR)/sram_balance.tcl
adjust_sram_stages -routed
set ::recovered_nets {}
dict for {name pins} [clock_net_pins] {
    if {![dict exists $clock_pins_before $name] || [dict get $clock_pins_before $name] ne $pins} {
        dict set ::recovered_nets $name 1
    }
}
puts "eco: [dict size $::recovered_nets] clock nets changed by the balance"

# Setup on extracted wires, in func with scan off as sign-off times it. Before routing, setup is repaired with no
# margin, so a path that kept a little slack there was never looked at again: the lockup latch at the head of
# slice 3's top segment, on a 100 um wire from the slice's output, held the top's sign-off setup to +52.9 ps.
load_mode func
report_worst_slack -max
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -verbose
report_worst_slack -max

# Hold cells: the kit's HB delay cells, which the platform bars from the flow's choice, are freed for the hold
# repairs of this stage. An HB1xp67 gives several times a BUFx2's delay for 80% of its area and 60% of its input
# capacitance, so the port paths, which need the most delay, take fewer and smaller cells.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_delay_cells

load_mode func
report_worst_slack -min
repair_timing -hold -hold_margin $margin -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose
set shift_only [recover_hold_cells $margin func]
load_mode shift
report_worst_slack -min
repair_timing -hold -hold_margin $margin -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose
recover_hold_cells $margin shift $shift_only

# Power recovery on the extracted wires: cells on paths with more setup slack than the margin are downsized or
# moved to a higher threshold voltage, in func with scan off as sign-off times it, where setup binds. The hold cells come before it, so that it
# works on the paths as they will stand; a last hold repair in each mode pads what it took.
load_mode func
set_dont_use $hold_delay_cells
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN) -verbose
unset_dont_use $hold_delay_cells
load_mode func
repair_timing -hold -hold_margin $margin -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose
load_mode shift
repair_timing -hold -hold_margin $margin -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose
set_dont_use $hold_delay_cells
puts "eco: [llength [hold_cells]] hold cells after the hold stage"

# The last setup repair before routing can leave a weak buffer on a wide net, such as a branch of the scan enable,
# so slew is repaired again on the extracted wires. Nets of ports under case analysis are left alone by the
# repair, so the shift SDC's constant ports are freed for it.
unset_case_analysis [get_ports {test_mode scan_en core_rst_n cfg_rst_n}]
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
check_placement -verbose

# Wires of the cells that are new, moved or resized since ROUTED (and of EXTRA_NETS) routed again, with the
# H-tree's wires held as the flow's routing left them
proc route_changes {routed extra_nets drc_report} {
    set block [ord::get_db_block]
    set changed 0
    set changed_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    dict for {name flag} $extra_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set changed_nets $name $net
        }
    }
    dict for {name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $changed cells new, moved or resized, [dict size $changed_nets] nets to route again"
    global_route -end_incremental
    htree_hold $::env(RESULTS_DIR)/htree_wires.txt 1
    detailed_route -output_drc $drc_report -verbose 1
    htree_release $::env(RESULTS_DIR)/htree_wires.txt
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}

proc placed_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

source $::env(TOP_FLOW_DIR)/htree_hold.tcl
route_changes $routed_cells $::recovered_nets $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# Last setup round on the routed wires
# Power recovery reads the hold cells at their unlegalized places and the wires of cells that legalization then
# moves, so its slack was optimistic: on the first builds of release 1.7 the worst func path fell from above
# the recovery margin to +58.8 ps at 900 MHz and -6.0 ps at 1.0 GHz once the changed nets were routed. Paths
# under the routed setup margin are sized once more on a new extraction, hold is padded again in both modes,
# and the changed nets are routed again.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_last.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_last.spef
load_mode func
set last_worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
puts [format "eco: worst setup %.1f ps on the routed wires, before the last round" $last_worst]
if {$last_worst < $::env(ROUTED_SETUP_MARGIN)} {
    set routed_cells [placed_cells]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -sequence sizeup,swap,vt_swap -verbose
    unset_dont_use $hold_delay_cells
    load_mode func
    repair_timing -hold -hold_margin $margin -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose
    load_mode shift
    repair_timing -hold -hold_margin $margin -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose
    set_dont_use $hold_delay_cells
    detailed_placement
    check_placement -verbose
    route_changes $routed_cells {} $::env(REPORTS_DIR)/5_4_eco_last_drc.rpt
}

# Timing after the ECO, on a new extraction, in shift again
set_case_analysis 1 [get_ports {test_mode scan_en core_rst_n cfg_rst_n}]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/5_4_eco.odb
load_mode func
report_worst_slack -min
report_worst_slack -max
