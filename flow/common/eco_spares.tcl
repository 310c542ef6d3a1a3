# Metal-only ECO on a routed and filled level: the cone's gates take the nearest free spares of their kind,
# and only connections change. The touched nets lose their wires here and are routed again by eco_route.tcl.
read_db $::env(ECO_START)
source $::env(ECO_CONE)

set block [ord::get_db_block]
set out_dir $::env(ECO_OUT)
file mkdir $out_dir

proc fail {message} {
    puts "eco: ERROR $message"
    exit 1
}

proc find_inst {block name} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc find_iterm {block name pin} {
    set iterm [[find_inst $block $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $pin on $name"
    }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Highest routing level that a net's wires reach
proc wire_top_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set level 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}
set top_level [[[[ord::get_db] getTech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]

proc driver_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend points [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    return $points
}

# Start state, for the figures at the end
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Free spares by cell. A spare is free while its output drives nothing.
set free {}
set spare_island {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> island kind] || $kind eq "tie"} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free [[$inst getMaster] getName] $inst
        dict set spare_island [$inst getName] $island
    }
}
puts "eco: [dict size $spare_island] free spares"

# Gates of the spare flops, from the spare stage's record
set flop_gate {}
set record [open $::env(ECO_SPARE_RECORD)]
while {[gets $record line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line island name cell x y gate
    if {[string match SDF* $cell]} {
        dict set flop_gate $name $gate
    }
}
close $record

# Cone nets: those that meet the layout at a named pin, and the new ones
set cone_net {}
set anchors {}
foreach entry $eco_inputs {
    lassign $entry port kind a b
    if {$kind eq "net_at"} {
        set net [[find_iterm $block $a $b] getNet]
        if {$net eq "NULL"} {
            fail "input $port: $a/$b has no net"
        }
        dict set cone_net $port $net
        set points [driver_points $net]
        if {[llength $points] == 0} {
            fail "input $port: net [$net getName] has no driver"
        }
        dict set anchors $port [mean $points]
    }
}
set output_loads {}
foreach entry $eco_outputs {
    lassign $entry port kind a b
    if {$kind eq "loads"} {
        set points {}
        set iterms {}
        foreach load $a {
            set iterm [find_iterm $block {*}$load]
            lappend iterms $iterm
            lappend points [centre [$iterm getInst]]
        }
        dict set output_loads $port $iterms
        dict set anchors $port [mean $points]
    }
}

# Spare flops: under the named gate, nearest to the middle of the cone's fixed ends
set fixed_middle [mean [dict values $anchors]]
set flop_inst {}
foreach entry $eco_flops {
    lassign $entry flop gate
    set best ""
    set best_distance 1e30
    foreach inst [expr {[dict exists $free SDFHx1_ASAP7_75t_R] ? [dict get $free SDFHx1_ASAP7_75t_R] : {}}] {
        set name [$inst getName]
        if {![dict exists $flop_gate $name] || [dict get $flop_gate $name] ne $gate} {
            continue
        }
        set d [distance [centre $inst] $fixed_middle]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        fail "no free spare flop under $gate"
    }
    dict set free SDFHx1_ASAP7_75t_R [lsearch -all -inline -not -exact [dict get $free SDFHx1_ASAP7_75t_R] $best]
    dict set flop_inst $flop $best
    puts "eco: flop $flop is [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from the cone's middle"
}
foreach entry [concat $eco_inputs $eco_outputs] {
    lassign $entry port kind flop pin
    if {$kind eq "flop"} {
        dict set anchors $port [centre [dict get $flop_inst $flop]]
    }
}

# Gate places: each gate sits at the mean of the nets it touches, a net being at the mean of its fixed ends
# and of its other gates. The gate nearest to a free spare of its kind is bound first, and the rest follow.
set gate_pins {}
set gate_cell {}
set net_gates {}
foreach gate $eco_gates {
    lassign $gate name cell kind pins
    dict set gate_pins $name $pins
    dict set gate_cell $name $cell
    dict for {pin net} $pins {
        dict lappend net_gates $net $name
    }
}
set position {}
foreach gate $eco_gates {
    dict set position [lindex $gate 0] $fixed_middle
}
set bound {}

proc settle {} {
    global gate_pins net_gates anchors position bound
    for {set round 0} {$round < 60} {incr round} {
        dict for {name pins} $gate_pins {
            if {[dict exists $bound $name]} {
                continue
            }
            set points {}
            dict for {pin net} $pins {
                set ends {}
                if {[dict exists $anchors $net]} {
                    lappend ends [dict get $anchors $net]
                }
                foreach other [dict get $net_gates $net] {
                    if {$other ne $name} {
                        lappend ends [dict get $position $other]
                    }
                }
                if {[llength $ends] > 0} {
                    lappend points [mean $ends]
                }
            }
            if {[llength $points] > 0} {
                dict set position $name [mean $points]
            }
        }
    }
}

while {[dict size $bound] < [llength $eco_gates]} {
    settle
    set best ""
    set best_distance 1e30
    dict for {name cell} $gate_cell {
        if {[dict exists $bound $name]} {
            continue
        }
        if {![dict exists $free $cell] || [llength [dict get $free $cell]] == 0} {
            fail "no free $cell left for gate $name"
        }
        foreach inst [dict get $free $cell] {
            set d [distance [centre $inst] [dict get $position $name]]
            if {$d < $best_distance} {
                set best_distance $d
                set best [list $name $inst]
            }
        }
    }
    lassign $best name inst
    set cell [dict get $gate_cell $name]
    dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $inst]
    dict set bound $name $inst
    dict set position $name [centre $inst]
}

# New nets for the cone's own and output nets
proc net_name {port} {
    return "eco_[string map {[ _ ] {} . _} [string trim $port _]]"
}
foreach entry [concat $eco_outputs] {
    set port [lindex $entry 0]
    dict set cone_net $port [odb::dbNet_create $block [net_name $port]]
}
foreach entry $eco_inputs {
    lassign $entry port kind flop pin
    if {$kind eq "flop"} {
        dict set cone_net $port [odb::dbNet_create $block [net_name $port]]
    }
}
dict for {net gates} $net_gates {
    if {![dict exists $cone_net $net]} {
        dict set cone_net $net [odb::dbNet_create $block [net_name $net]]
    }
}

# Connections. Every net whose pins change is touched, and one that loses a pin is also lost.
set touched {}
set lost {}
set gained {}

# Spares, their ties and nets are dont_touch, which bars a change of connection: it is lifted for the change
# and set again
proc reconnect {iterm net} {
    global touched lost gained
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getSigType] in {POWER GROUND}} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is a supply pin"
        }
        dict set touched [$old getName] $old
        dict set lost [$old getName] 1
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    dict lappend gained [$net getName] [list [$inst getName] [[$iterm getMTerm] getName]]
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $inst_held
    dict set touched [$net getName] $net
}

set used_report {}
dict for {name inst} $bound {
    dict for {pin net} [dict get $gate_pins $name] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "spare [$inst getName] has no pin $pin"
        }
        reconnect $iterm [dict get $cone_net $net]
    }
    set d [distance [centre $inst] [dict get $position $name]]
    lappend used_report [list [$inst getName] [[$inst getMaster] getName] $name [dict get $spare_island [$inst getName]] {*}[centre $inst]]
}
dict for {port iterms} $output_loads {
    foreach iterm $iterms {
        reconnect $iterm [dict get $cone_net $port]
    }
}
foreach entry [concat $eco_inputs $eco_outputs] {
    lassign $entry port kind flop pin
    if {$kind eq "flop"} {
        reconnect [[dict get $flop_inst $flop] findITerm $pin] [dict get $cone_net $port]
    }
}

# Each used spare flop joins the chain before the nearest chain flop on its own leaf clock net: the net that
# fed that flop's SI feeds the spare's, the spare's QN feeds the flop's SI, and SE moves to the flop's scan enable
dict for {flop inst} $flop_inst {
    set clock [[$inst findITerm CLK] getNet]
    set best ""
    set best_distance 1e30
    foreach iterm [$clock getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"
            || ![string match SDF* [[$other getMaster] getName]] || [string match spare_* [$other getName]]} {
            continue
        }
        set si [[$other findITerm SI] getNet]
        if {$si eq "NULL" || [string match spare_* [$si getName]] || [wire_top_level $si] > $top_level} {
            continue
        }
        set d [distance [centre $other] [centre $inst]]
        if {$d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    if {$best eq ""} {
        fail "no chain flop on [$clock getName] beside [$inst getName]"
    }
    set chain_net [[$best findITerm SI] getNet]
    set enable_net [[$best findITerm SE] getNet]
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net eq "NULL"} {
        fail "[$inst getName] drives nothing, so it cannot join a chain"
    }
    reconnect [$inst findITerm SI] $chain_net
    reconnect [$inst findITerm SE] $enable_net
    reconnect [$best findITerm SI] $output_net
    puts "eco: [$inst getName] joins the chain before [$best getName] ([$clock getName],\
        [format %.1f [expr {$best_distance / 1000.0}]] um), after the driver of [$chain_net getName]"
    lappend used_report [list [$inst getName] [[$inst getMaster] getName] $flop [dict get $spare_island [$inst getName]] {*}[centre $inst]]
    lappend scan_lines "scan [$inst getName] before [$best getName] on [$clock getName] from [$chain_net getName]"
}

# A touched net that lost a pin loses its wires and is routed again whole, so it may reach no held layer. One
# that only gained pins keeps its wires, and the router adds a branch to them for each new pin.
set extended {}
set too_high {}
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[dict exists $lost $name]} {
        if {[wire_top_level $net] > $top_level} {
            lappend too_high $name
        }
        odb::dbWire_destroy $wire
    } else {
        lappend extended $name
    }
}
if {[llength $too_high] > 0} {
    fail "nets that lose a pin reach above $::env(ECO_TOP_LAYER), so routing them again would change a held layer: $too_high"
}
set out [open $out_dir/eco_extended.txt w]
foreach name [lsort $extended] {
    foreach pin [dict get $gained $name] {
        puts $out "$name [lindex $pin 0] [lindex $pin 1]"
    }
}
close $out

# Nothing placed may differ from the start
set moved 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        fail "$name was added"
    }
    lassign [dict get $start_cells $name] x y cell
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
    if {$cell ne [[$inst getMaster] getName]} {
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells] || $moved || $changed} {
    fail "cells changed: [expr {[dict size $start_cells] - [llength [$block getInsts]]}] removed, $moved moved, $changed resized"
}

# Results
set out [open $out_dir/eco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $out $name
}
close $out
set out [open $out_dir/eco_spares_used.txt w]
puts $out "# spare cell island cone_gate x_um y_um"
foreach row [lsort -index 0 $used_report] {
    lassign $row name cell gate island x y
    puts $out [format "%s %s %s %s %.3f %.3f" $name $cell $gate $island [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach line [expr {[info exists scan_lines] ? $scan_lines : {}}] {
    puts $out "# $line"
}
close $out
puts "eco: [llength $used_report] spares used, [dict size $touched] nets touched, 0 cells added, moved, removed or resized"
write_def $out_dir/eco_patched.def
write_db $out_dir/eco_patched.odb
