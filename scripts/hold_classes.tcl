# The top's hold cells by the class of path that they delay
#
# Run on a saved stage of the top with both corners (make -f tools/flow_top.mk top-report
# REPORT_SCRIPT=scripts/hold_classes.tcl REPORT_DB=6_final.odb). A hold cell is a cell that hold repair named
# holdN. Each is put in the class of the worst hold path through its output, from the start and end of that path:
#
#   tap to spine       a slice output into a top register or SRAM
#   spine to tap       a top register or SRAM into a slice input
#   tap to tap         a slice output into a slice input
#   SRAM to register   a descriptor SRAM's output into a top register
#   register to SRAM   a top register into a descriptor SRAM
#   inside the spine   a top register into a top register
#   port to spine      an input port into the top, and spine to port for an output port
#
# A path that ends on a scan input counts under "scan shift" with its class. A cell with no hold path in func
# is looked up again with test_mode and scan_en at 1, as the flow's shift repair sees it. A cell on no hold
# path in either mode is listed as "no path", and the run fails, since its class is unknown.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CHECK_DB)] [file rootname [file tail $::env(CHECK_DB)]].sdc
set spef $::env(RESULTS_DIR)/[file rootname [file tail $::env(CHECK_DB)]].spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted parasitics ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set_propagated_clock [all_clocks]

# Bad case: a hold cell on no path, whose class cannot be found
if {[info exists ::env(HOLD_CLASSES_BAD)] && $::env(HOLD_CLASSES_BAD) eq "1"} {
    odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold999999
}

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "rou_slice"} {
        return tap
    }
    if {[string match fakeram* $master]} {
        return SRAM
    }
    return register
}

proc path_class {path} {
    set from [pin_kind [get_property $path startpoint]]
    set end [get_property $path endpoint]
    set to [pin_kind $end]
    set names [dict create \
        {tap register} "tap to spine" {tap SRAM} "tap to spine" {register tap} "spine to tap" {SRAM tap} "spine to tap" \
        {tap tap} "tap to tap" {SRAM register} "SRAM to register" {register SRAM} "register to SRAM" \
        {SRAM SRAM} "SRAM to SRAM" {register register} "inside the spine" {port register} "port to spine" \
        {port SRAM} "port to spine" {port tap} "port to tap" {register port} "spine to port" {SRAM port} "spine to port" \
        {tap port} "tap to port" {port port} "port to port"]
    set class [dict get $names [list $from $to]]
    if {[regexp {/SI$} [get_full_name $end]]} {
        set class "scan shift, $class"
    }
    return $class
}

set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend hold_cells [list [$inst getName] [[$inst getMaster] getName] \
            [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]]
    }
}
puts "hold_classes: [llength $hold_cells] hold cells in $::env(CHECK_DB), with $parasitics"

# The topmost clock gate above a register's clock pin (its branch gate), or "ungated"
proc branch_gate {iterm} {
    set net [$iterm getNet]
    set gate ungated
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return $gate
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set gate [$cell getName]
            set net [[$cell findITerm CLK] getNet]
        } elseif {[$cell findITerm A] ne "NULL"} {
            set net [[$cell findITerm A] getNet]
        } else {
            return $gate
        }
    }
    return $gate
}

# Rising clock arrival at a pin at the fast corner, early (late 0) or late (late 1)
proc fast_arrival {pin late} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 [get_pins $pin]]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early latest] != 2} {
        error "hold_classes: no core_clk arrival at $pin"
    }
    expr {$late ? $latest : $early}
}

# Clock skew of a hold path at the fast corner, the capture's late arrival minus the launch's early one (no
# reconvergence credit), and whether both registers hang under the
# same branch gate; empty where an end is not a top register
proc link_facts {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[pin_kind $start] ne "register" || [pin_kind $end] ne "register"} {
        return {}
    }
    set block [ord::get_db_block]
    set launch_cell [$block findInst [get_full_name [get_cells -of_objects $start]]]
    set capture_cell [$block findInst [get_full_name [get_cells -of_objects $end]]]
    set launch_clock [$launch_cell findITerm CLK]
    set capture_clock [$capture_cell findITerm CLK]
    if {$launch_clock eq "NULL" || $capture_clock eq "NULL"} {
        return {}
    }
    set skew [expr {[fast_arrival [get_full_name [get_cells -of_objects $end]]/CLK 1] -
        [fast_arrival [get_full_name [get_cells -of_objects $start]]/CLK 0]}]
    list [expr {[branch_gate $launch_clock] eq [branch_gate $capture_clock]}] $skew [get_full_name $end]
}

proc classify {cells mode} {
    set found {}
    set left {}
    foreach entry $cells {
        set name [lindex $entry 0]
        set output [get_pins -quiet $name/Y]
        set paths [expr {[llength $output] ? [find_timing_paths -through $output -path_delay min -group_path_count 1] : {}}]
        if {[llength $paths]} {
            set class [path_class [lindex $paths 0]]
            if {$mode eq "shift" && ![string match "scan shift*" $class]} {
                set class "shift, $class"
            }
            set start [get_property [lindex $paths 0] startpoint]
            set port [expr {[$start is_top_level_port] ? [regsub {\[[0-9]+\]$} [get_full_name $start] {}] : ""}]
            lappend found [list {*}$entry $class [link_facts [lindex $paths 0]] $port]
        } else {
            lappend left $entry
        }
    }
    list $found $left
}

lassign [classify $hold_cells func] func_found left
set_case_analysis 1 [get_ports {test_mode scan_en}]
lassign [classify $left shift] shift_found left
unset_case_analysis [get_ports {test_mode scan_en}]

set counts {}
set areas {}
set links {}
set port_cells {}
foreach entry [concat $func_found $shift_found] {
    lassign $entry name master area class facts port
    dict incr counts $class
    if {$port ne ""} {
        dict incr port_cells $port
    }
    dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
    if {[llength $facts]} {
        lassign $facts same skew end
        dict set links $class $end [list $same $skew [expr {[dict exists $links $class $end] ?
            [lindex [dict get $links $class $end] 2] + 1 : 1}]]
    }
}
foreach entry $left {
    lassign $entry name master area
    dict incr counts "no path"
    dict set areas "no path" [expr {[dict exists $areas "no path"] ? [dict get $areas "no path"] + $area : $area}]
    puts "hold_classes: $name ($master) is on no hold path in func or shift"
}

set report [open $::env(REPORTS_DIR)/hold_classes.txt w]
puts $report "Hold cells of rou_top by class of path, from $::env(CHECK_DB) with $parasitics"
puts $report "Each cell counts once, under the worst hold path through its output over both corners."
puts $report ""
puts $report [format "%-40s %7s %10s" class cells "area um2"]
set total 0
set total_area 0.0
foreach class [lsort [dict keys $counts]] {
    puts $report [format "%-40s %7d %10.1f" $class [dict get $counts $class] [dict get $areas $class]]
    puts [format "hold_classes: %-40s %7d %10.1f" $class [dict get $counts $class] [dict get $areas $class]]
    incr total [dict get $counts $class]
    set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts $report [format "%-40s %7d %10.1f" total $total $total_area]

# Register-to-register classes by clock skew at FF (capture late minus launch early) and by branch gate:
# each row counts the paths (by endpoint) that took hold cells, and their cells.
set bins {-1e9 30 40 50 60 70 1e9}
puts $report ""
puts $report "Register-to-register hold paths by clock skew at FF (ps) and by branch gate (paths / cells)"
puts $report [format "%-32s %-9s %s" class gates [join [lmap low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
    format %13s [expr {$low < -1e8 ? "< $high" : $high > 1e8 ? ">= $low" : "$low to $high"}] }] ""]]
foreach class [lsort [dict keys $links]] {
    foreach same {1 0} {
        set row [lrepeat [expr {[llength $bins] - 1}] {0 0}]
        dict for {end facts} [dict get $links $class] {
            lassign $facts is_same skew cells
            if {$is_same != $same} continue
            for {set index 0} {$index < [llength $bins] - 1} {incr index} {
                if {$skew >= [lindex $bins $index] && $skew < [lindex $bins $index+1]} {
                    lassign [lindex $row $index] paths count
                    lset row $index [list [incr paths] [incr count $cells]]
                }
            }
        }
        puts $report [format "%-32s %-9s %s" $class [expr {$same ? "same" : "different"}] \
            [join [lmap item $row { format %13s "[lindex $item 0] / [lindex $item 1]" }] ""]]
    }
}

# Paths from input ports, by port (bus bits together)
puts $report ""
puts $report "Hold cells on paths from input ports, by port"
foreach port [lsort [dict keys $port_cells]] {
    puts $report [format "%-40s %7d" $port [dict get $port_cells $port]]
}
close $report
puts [format "hold_classes: total %d cells, %.1f um2, in %s" $total $total_area $::env(REPORTS_DIR)/hold_classes.txt]
if {[llength $left] || $total != [llength $hold_cells]} {
    puts "hold_classes: FAIL, [llength $left] cells without a class"
    exit 1
}
puts "hold_classes: PASS"
