# Scan chain stitching by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "scan stitch: no master $name"
    }
    return $master
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Root clock gate of the slice
set root_gate {}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]] && [regexp {u_clock_gate\W} [$inst getName]]} {
        lappend root_gate $inst
    }
}
if {[llength $root_gate] != 1} {
    error "scan stitch: found [llength $root_gate] root clock gates, expected one"
}

# Clock branch of a flop: gated if the root gate lies on its clock path
proc behind_root_gate {inst root_gate} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            error "scan stitch: [$inst getName] has an open clock path"
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [$driver getInst]
        if {$cell eq $root_gate} {
            return 1
        }
        set master [[$cell getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            error "scan stitch: [$inst getName] has $master on its clock path"
        }
    }
    error "scan stitch: [$inst getName] has a clock path too deep to follow"
}

# Scan flops with their places and branches
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan stitch: [$inst getName] is not placed"
    }
    lassign [center_of $inst] x y
    lappend flops [list $inst $x $y [behind_root_gate $inst $root_gate]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan stitch: $flop_count scan flops for $chain_count chains"
}

# Snake order inside a group of flops: rows of 5 um, alternate directions
proc snake {group dbu} {
    set band [expr {5 * $dbu}]
    set keyed {}
    foreach flop $group {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Chains of equal length, cut from the flops sorted by height
# Chain k runs from scan_in[k] to scan_out[k]. The flops on the ungated
# clock go first and those behind the root clock gate follow, so that each
# chain crosses between the two branches at most once.
set by_height [lsort -integer -index 2 $flops]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $flop_count / $chain_count}]
    set last [expr {($k + 1) * $flop_count / $chain_count - 1}]
    set group [lrange $by_height $first $last]
    set ungated [snake [lsearch -all -inline -index 3 $group 0] $dbu]
    set gated [snake [lsearch -all -inline -index 3 $group 1] $dbu]
    lappend chains [concat $ungated $gated]
}

# Port side of a chain: the scan_in net, after an input buffer if there is one
proc scan_input_net {block index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        error "scan stitch: no port scan_in\[$index\]"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $port connect $net
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^BUF} $master] && [$iterm isInputSignal]} {
            return [net_of [$iterm getInst] Y]
        }
    }
    return $net
}

# scan_out[k] is tied low in the RTL. The port leaves its tie (which
# synthesis may share among all eight) for a net of its own, driven by a
# new buffer from the last flop of the chain, and the tie and its buffers go
# once they drive nothing.
proc connect_scan_output {block index net} {
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
        error "scan stitch: no port scan_out\[$index\]"
    }
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        rename_port_net $block $old_net $index
    }
    set port_net [odb::dbNet_create $block "scan_chain_out_$index"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block [master_of BUFx4f_ASAP7_75t_R] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net

    # The buffer stands at its pin, so that the wire across the block is driven by it
    # and the port sees a short net; detailed placement legalizes it.
    set pin_box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    remove_dead_drivers $old_net
}

# A tie net left behind under the port's name, which may still feed SRAM data
# pins, takes another name: a DEF reader would join it to the port by name.
proc rename_port_net {block net index} {
    if {![regexp {^scan_out\[} [$net getName]]} {
        return
    }
    set name "scan_out_tie_$index"
    if {[$block findNet $name] ne "NULL"} {
        error "scan stitch: net $name exists already"
    }
    $net rename $name
}

proc remove_dead_drivers {net} {
    while {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set driver [driver_of $net]
        if {$loads > 0 || $driver eq "NULL"} {
            return
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^TIE} $master]} {
            set next NULL
        } elseif {[regexp {^BUF} $master]} {
            set next [[$cell findITerm A] getNet]
        } else {
            return
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch
# A DLLx1 lockup latch on the launching flop's clock sits where a chain
# crosses branches. It is transparent while that clock is low, so the next
# flop captures what was launched an edge earlier, whatever the skew.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %8s %8s %8s" chain flops ungated lockups]
set lockup_master [master_of DLLx1_ASAP7_75t_R]
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set net [scan_input_net $block $k]
    set previous {}
    set chain_lockups 0
    set ungated_count 0
    foreach flop $chain {
        lassign $flop inst x y gated
        if {!$gated} {
            incr ungated_count
        }
        if {$previous ne "" && [lindex $previous 3] != $gated} {
            set launch [lindex $previous 0]
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$k"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set net [net_of $latch Q]
            $latch setLocation [expr {int([lindex $previous 1])}] [expr {int([lindex $previous 2])}]
            $latch setPlacementStatus PLACED
            incr chain_lockups
        }
        [$inst findITerm SI] connect $net
        set net [net_of $inst QN]
        set previous $flop
    }
    connect_scan_output $block $k $net
    incr lockups $chain_lockups
    puts $report [format "%-6d %8d %8d %8d" $k [llength $chain] $ungated_count $chain_lockups]
}
close $report

# Supplies of the new latches and buffers
global_connect

# Every SI must now be on a chain
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan stitch: [$inst getName] has an open SI"
    }
}
puts "scan stitch: $flop_count flops in $chain_count chains, $lockups lockup latches"
