# Held H-tree wiring: the shapes that htree_wires.tcl drew, held as fixed special wiring while the router works,
# and given back as ordinary wiring after it
#
# htree_wires.txt holds one line a shape: "wire NET LAYER x1 y1 x2 y2" for a rectangle of wire and
# "via NET VIA x y" for a via at its origin, in database units. The router leaves special nets as they are, so a
# held net keeps every shape. Ordinary nets keep at least twice their spacing from its runs on M6 and M7, as
# the H-tree's non-default rule asks, through obstructions one spacing wide that stand one spacing off each run.

proc htree_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^htree_(trunk|bar|drop_west|drop_east|tap_clock_[0-3])$} [$net getName]]} {
            lappend names [$net getName]
        }
    }
    lsort $names
}

# Shapes of a net's ordinary wire, as the lines of htree_wires.txt
proc htree_wire_shapes {net} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "htree: [$net getName] holds a generated via, which the held wiring can't carry"
            }
            set box [$via getBBox]
            lappend shapes [list via [$net getName] [$via getName] \
                [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
        } else {
            lappend shapes [list wire [$net getName] [[$shape getTechLayer] getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    lsort $shapes
}

proc htree_layer_lengths {net} {
    set lengths {}
    foreach shape [htree_wire_shapes $net] {
        lassign $shape kind name layer x1 y1 x2 y2
        if {$kind ne "wire"} {
            continue
        }
        if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
        dict set lengths $layer [expr {[dict get $lengths $layer] + max($x2 - $x1, $y2 - $y1) / 1000.0}]
    }
    return $lengths
}

proc htree_write_shapes {names path} {
    set block [ord::get_db_block]
    set file [open $path w]
    puts $file "# H-tree wiring, written by flow/rou_top/htree_wires.tcl: wire NET LAYER x1 y1 x2 y2 | via NET VIA x y (dbu)"
    foreach name $names {
        foreach shape [htree_wire_shapes [$block findNet $name]] {
            puts $file $shape
        }
    }
    close $file
}

# Shapes by net, from the file
proc htree_read_shapes {path} {
    if {![file exists $path]} {
        error "htree: no held wiring at $path (run the H-tree wiring step first)"
    }
    set shapes {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} {
            continue
        }
        if {![regexp {^(wire \S+ \S+ -?\d+ -?\d+ -?\d+ -?\d+|via \S+ \S+ -?\d+ -?\d+)$} $line]} {
            error "htree: unreadable line in $path: $line"
        }
        dict lappend shapes [lindex $line 1] $line
    }
    close $file
    if {[dict size $shapes] != 8} {
        error "htree: $path holds [dict size $shapes] nets, not 8"
    }
    return $shapes
}

proc htree_obstruction_layers {} {
    return {M6 M7}
}

# Hold: each held net loses its ordinary wire and becomes special with the file's shapes, and obstructions one
# spacing wide run beside its straight runs on M6 and M7. With CHECK_EQUAL, a net that has an ordinary wire
# must have exactly the file's shapes, so that a stage that routed again finds any moved wire.
proc htree_hold {path {check_equal 0}} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set ::htree_obstructions {}
    set count 0
    dict for {name lines} [htree_read_shapes $path] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "htree: no net $name"
        }
        if {[$net isSpecial]} {
            error "htree: $name is special already"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            if {$check_equal && [htree_wire_shapes $net] ne [lsort $lines]} {
                error "htree: the wiring of $name differs from $path"
            }
            odb::dbWire_destroy $wire
        }
        set swire [odb::dbSWire_create $net FIXED]
        foreach line $lines {
            if {[lindex $line 0] eq "via"} {
                lassign $line kind net_name via_name x y
                set via [$tech findVia $via_name]
                if {$via eq "NULL"} {
                    error "htree: no via $via_name in the technology"
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $line kind net_name layer_name x1 y1 x2 y2
                set layer [$tech findLayer $layer_name]
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
                if {$layer_name in [htree_obstruction_layers] && max($x2 - $x1, $y2 - $y1) > 4000} {
                    htree_side_obstructions $layer $x1 $y1 $x2 $y2
                }
            }
            incr count
        }
        $net setSpecial
    }
    puts "htree: [llength [htree_nets]] nets held, $count shapes, [llength $::htree_obstructions] obstructions beside them"
}

proc htree_side_obstructions {layer x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set space [$layer getSpacing]
    # One spacing clear of the wire, so that the router sees no fault between the two, and 1 um short of each
    # end, clear of the line-end rules
    set inset 1000
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set a [expr {$x1 + $inset}]
        set b [expr {$x2 - $inset}]
        lappend ::htree_obstructions \
            [odb::dbObstruction_create $block $layer $a [expr {$y2 + $space}] $b [expr {$y2 + 2 * $space}]] \
            [odb::dbObstruction_create $block $layer $a [expr {$y1 - 2 * $space}] $b [expr {$y1 - $space}]]
    } else {
        set a [expr {$y1 + $inset}]
        set b [expr {$y2 - $inset}]
        lappend ::htree_obstructions \
            [odb::dbObstruction_create $block $layer [expr {$x2 + $space}] $a [expr {$x2 + 2 * $space}] $b] \
            [odb::dbObstruction_create $block $layer [expr {$x1 - 2 * $space}] $a [expr {$x1 - $space}] $b]
    }
}

# Release: the special wiring becomes an ordinary wire again, segment for segment (a rectangle as wide as its
# layer's wires is a path between its centres, any other a patch), and the new wire must give the file's shapes
proc htree_release {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    foreach obstruction [htree_held_obstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    set ::htree_obstructions {}
    set count 0
    dict for {name lines} [htree_read_shapes $path] {
        set net [$block findNet $name]
        if {![$net isSpecial]} {
            error "htree: $name was not held"
        }
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach line $lines {
            if {[lindex $line 0] eq "via"} {
                lassign $line kind net_name via_name x y
                set via [$tech findVia $via_name]
                $encoder newPath [$via getBottomLayer] ROUTED
                $encoder addPoint $x $y
                $encoder addTechVia $via
            } else {
                lassign $line kind net_name layer_name x1 y1 x2 y2
                set layer [$tech findLayer $layer_name]
                set width [$layer getWidth]
                set half [expr {$width / 2}]
                $encoder newPath $layer ROUTED
                if {$y2 - $y1 == $width && $x2 - $x1 > $width} {
                    set y [expr {($y1 + $y2) / 2}]
                    $encoder addPoint [expr {$x1 + $half}] $y
                    $encoder addPoint [expr {$x2 - $half}] $y
                } elseif {$x2 - $x1 == $width && $y2 - $y1 > $width} {
                    set x [expr {($x1 + $x2) / 2}]
                    $encoder addPoint $x [expr {$y1 + $half}]
                    $encoder addPoint $x [expr {$y2 - $half}]
                } else {
                    $encoder addPoint $x1 $y1
                    $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
                }
            }
            incr count
        }
        $encoder end
        if {[htree_wire_shapes $net] ne [lsort $lines]} {
            error "htree: the ordinary wiring of $name does not give the held shapes"
        }
    }
    puts "htree: [llength [htree_nets]] held nets given back as ordinary wiring, $count shapes"
}

# Obstructions that htree_hold made in this session
proc htree_held_obstructions {} {
    if {[info exists ::htree_obstructions]} {
        return $::htree_obstructions
    }
    error "htree: no list of the obstructions beside the held wiring in this session"
}
