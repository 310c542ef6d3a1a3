# Layout checks of a placed level, in a session of their own

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# The flow's own constraints first, alone, for the endpoint check
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints
set endpoint_file $::env(REPORTS_DIR)/3_9_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $endpoint_file
set endpoint_text [string trim [read [set channel [open $endpoint_file]]]]
close $channel
if {$endpoint_text ne ""} {
    lappend failures "unconstrained endpoints, listed in $endpoint_file"
}

# Constraints that match nothing
# Each query of the SDC files is made strict for the reading: a pattern that
# finds no object is noted, pattern by pattern.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set value_options {-of_objects -filter}
set missing {}
foreach query $strict_queries {
    rename $query loose_$query
    proc $query {args} [string map [list QUERY $query] {
        global value_options missing
        set patterns {}
        set options $args
        if {[llength $args] > 0 && ![string match -* [lindex $args end]] &&
            [lindex $args end-1] ni $value_options} {
            set patterns [lindex $args end]
            set options [lrange $args 0 end-1]
        }
        foreach pattern $patterns {
            if {![llength [loose_QUERY -quiet {*}$options $pattern]]} {
                lappend missing "QUERY $pattern"
            }
        }
        return [uplevel 1 [list loose_QUERY {*}$args]]
    }]
}
unset ::env(LAYOUT_TEST_PINS_FREE)
foreach sdc $::env(LAYOUT_CHECK_SDCS) {
    set missing {}
    read_sdc $sdc
    foreach query $missing {
        lappend failures "[file tail $sdc]: $query matches nothing"
    }
}
foreach query $strict_queries {
    rename $query {}
    rename loose_$query $query
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {![llength $macros] && $::env(DESIGN_NAME) eq "rou_slice"} {
    lappend failures "no macros found"
}

# Supplies
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    lappend failures "$open_pins supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_9_grid_$net.rpt} message]} {
        lappend failures "supply $net: $message"
    }
}

# Scan chains, traced from scan_in[k] to scan_out[k]
# Every scan flop must lie on exactly one chain, and the chains must be
# balanced within 5%.
proc scan_successors {net depth} {
    set found {}
    foreach port [$net getBTerms] {
        if {[string match {scan_out\[*} [$port getName]]} {
            lappend found [list port [$port getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDFH} $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
            lappend found [list latch $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 8} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_successors $output [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

set chain_count $::env(SCAN_CHAINS)
set on_chain {}
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set next [scan_successors $net 0]
        if {[llength $next] != 1} {
            lappend failures "scan chain $k: [llength $next] successors after $length flops"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {$kind eq "flop"} {
            if {[dict exists $on_chain [$object getName]]} {
                lappend failures "scan chain $k: [$object getName] is on a chain already"
                break
            }
            dict set on_chain [$object getName] $k
            incr length
            set net [[$object findITerm QN] getNet]
        } else {
            set net [[$object findITerm Q] getNet]
        }
    }
    if {$end ne "scan_out\[$k\]"} {
        lappend failures "scan chain $k ends at '$end', not at scan_out\[$k\]"
    }
    lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    # A spare flop that an ECO has put to use drives something, and belongs on a chain like any other
    set output [[$inst findITerm QN] getNet]
    set used [expr {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1}]
    if {![string match spare_* [$inst getName]] || $used} {
        incr scan_flops
        continue
    }
    if {[dict exists $on_chain [$inst getName]]} {
        lappend failures "spare flop [$inst getName] is on scan chain [dict get $on_chain [$inst getName]]"
    }
    foreach pin {SI SE D} {
        set net [[$inst findITerm $pin] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} {
            lappend failures "spare flop [$inst getName] has $pin off its island's tie"
        }
    }
}
if {[dict size $on_chain] != $scan_flops} {
    lappend failures "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 1.05 * $shortest} {
    lappend failures "scan chains range from $shortest to $longest flops"
}
puts "layout check: scan chain lengths $lengths"

# Verdict, after every failure is listed
puts "layout check: [llength $macros] macros, [llength $::env(LAYOUT_CHECK_SDCS)] constraint files"
foreach failure $failures {
    puts "layout check failed: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "layout check passed"
