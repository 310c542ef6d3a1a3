# Abstract LEF of a routed level against the level's own layout: outline, pins by name, layer and shape

set design $::env(HANDOFF_DESIGN)
set lef $::env(HANDOFF_LEF)
foreach path [list $::env(HANDOFF_DB) $lef] {
    if {![file readable $path]} { error "$path is missing" }
}
set failures 0
proc finding {text} {
    puts "lef: $text"
    incr ::failures
}

# The layout
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "the layout holds [$block getName], not $design" }
set die [$block getDieArea]
set layout_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set layout_pins [$bterm getName] [list [$bterm getSigType] [lsort -unique $shapes]]
}

# The abstract, read into the same database as a library of its own
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "$lef holds no macro $design" }
if {[$master getType] ne "BLOCK"} { finding "$design is of class [$master getType], not BLOCK" }
set width [$master getWidth]
set height [$master getHeight]
if {[$die xMin] != 0 || [$die yMin] != 0 || $width != [$die dx] || $height != [$die dy]} {
    finding "size $width x $height against the die ([$die xMin] [$die yMin]) ([$die xMax] [$die yMax]), in database units"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            lappend shapes [list [[$geometry getTechLayer] getName] [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        }
    }
    dict set lef_pins [$mterm getName] [lsort -unique $shapes]
}

# Pins by name, then their layers, then the shapes of the signal pins
dict for {name pin} $layout_pins {
    lassign $pin type layout_shapes
    if {![dict exists $lef_pins $name]} {
        finding "pin $name is missing"
        continue
    }
    set lef_shapes [dict get $lef_pins $name]
    set layout_layers [lsort -unique [lmap shape $layout_shapes { lindex $shape 0 }]]
    set lef_layers [lsort -unique [lmap shape $lef_shapes { lindex $shape 0 }]]
    if {$layout_layers ne $lef_layers} {
        finding "pin $name on [join $lef_layers ,] against [join $layout_layers ,] in the layout"
    } elseif {$type ni {POWER GROUND} && $layout_shapes ne $lef_shapes} {
        finding "pin $name has the shapes $lef_shapes against $layout_shapes in the layout"
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $layout_pins $name]} { finding "pin $name is not in the layout" }
}

set layers {}
dict for {name shapes} $lef_pins {
    foreach shape $shapes { dict incr layers [lindex $shape 0] }
}
puts "lef: $design [format %.3f [expr {$width / double([$block getDbUnitsPerMicron])}]] x\
    [format %.3f [expr {$height / double([$block getDbUnitsPerMicron])}]] um, [dict size $lef_pins] pins\
    against [dict size $layout_pins] in the layout, pin shapes by layer: $layers"
puts "lef: $design verdict [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} { exit 1 }
