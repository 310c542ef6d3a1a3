# Routing of an ECO's touched nets alone, in a scratch session from the patched DEF. Every other routed net is
# held as fixed special wiring, shape for shape, so that the router can neither move nor reroute it, and the
# patch may use no layer above ECO_TOP_LAYER. The new routes are spliced into the patched DEF afterwards.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

proc fail {message} {
    puts "eco: ERROR $message"
    exit 1
}
set tech [[ord::get_db] getTech]

proc read_names {path} {
    set names {}
    set list [open $path]
    while {[gets $list name] >= 0} {
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $list
    return $names
}
set touched [read_names $::env(ECO_TOUCHED)]

# Nets that only gained pins, with the new pins
set extended {}
set list [open $::env(ECO_EXTENDED)]
while {[gets $list line] >= 0} {
    if {[llength $line] == 3} {
        dict lappend extended [lindex $line 0] [lrange $line 1 2]
    }
}
close $list

# Each shape of a wire as {layer xMin yMin xMax yMax}, vias as their boxes on each layer
proc wire_boxes {wire tech} {
    set boxes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            foreach part [$via getBoxes] {
                lappend boxes [list [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                    [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] via]
            }
        } else {
            lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
        }
    }
    return $boxes
}

# A net that only gained pins is routed as a branch of its old wires. In this session the net holds only its
# new pins and one pin made of the old wire segment nearest to them, on a layer that the patch may use. Every
# other old shape of the net is an obstruction, except those on the segment's layer that touch it, and the
# old pins leave the net, since the old wires already reach them.
proc box_distance {box x y} {
    lassign $box layer x1 y1 x2 y2
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
    return [expr {hypot($dx, $dy)}]
}
proc touches {a b} {
    lassign $a layer_a ax1 ay1 ax2 ay2
    lassign $b layer_b bx1 by1 bx2 by2
    return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}
set bottom_level [[$tech findLayer $::env(ECO_BOTTOM_LAYER)] getRoutingLevel]
set top_level [[$tech findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set tap 0
set tap_report {}
dict for {name pins} $extended {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]] > 0} {
        fail "$name is a port net, which this session cannot branch"
    }
    set new_pins {}
    set points {}
    foreach pin $pins {
        dict set new_pins [join $pin /] 1
    }
    foreach iterm [$net getITerms] {
        if {[dict exists $new_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
            set box [[$iterm getInst] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            $iterm disconnect
        }
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set wire [$net getWire]
    set boxes [wire_boxes $wire $tech]
    set best ""
    set best_distance 1e30
    foreach box $boxes {
        lassign $box layer
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $bottom_level
            || [$layer getRoutingLevel] > $top_level || [lindex $box 5] ne "wire"} {
            continue
        }
        # A segment, not a patch: as wide as its layer's wires and at least three times as long
        lassign $box layer x1 y1 x2 y2
        set short [expr {min($x2 - $x1, $y2 - $y1)}]
        set long [expr {max($x2 - $x1, $y2 - $y1)}]
        if {$short != [$layer getWidth] || $long < 3 * $short} {
            continue
        }
        set d [box_distance $box $x $y]
        if {$d < $best_distance} {
            set best $box
            set best_distance $d
        }
    }
    if {$best eq ""} {
        fail "$name has no wire between $::env(ECO_BOTTOM_LAYER) and $::env(ECO_TOP_LAYER) to branch from"
    }
    set bterm [odb::dbBTerm_create $net "eco_tap_[incr tap]"]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    lassign $best layer x1 y1 x2 y2
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    foreach box $boxes {
        if {$box eq $best || [touches $box $best]} {
            continue
        }
        lassign $box layer x1 y1 x2 y2
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    }
    odb::dbWire_destroy $wire
    lappend tap_report "$name [[lindex $best 0] getName] [format %.1f [expr {$best_distance / 1000.0}]]"
}
foreach line $tap_report {
    puts "eco: branch of $line um from its new pins"
}
puts "eco: $tap nets routed as branches of their wires"

# Held nets: each wire shape becomes a special box on its layer, each via a special via at its origin
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as fixed wiring, $shapes shapes"

set bottom $::env(ECO_BOTTOM_LAYER)
set top $::env(ECO_TOP_LAYER)
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# Every touched net with two or more pins must now have a wire
set open_nets 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "eco: ERROR touched net $name is missing"
        incr open_nets
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        puts "eco: ERROR $name has $pins pins and no wire"
        incr open_nets
    }
}
puts "eco: $open_nets touched nets without a wire"
write_def $::env(ECO_ROUTED_DEF)
