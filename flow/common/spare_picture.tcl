# Picture of the spare-cell islands on a routed level: the level's macros and every spare cell

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Spare cells and their tie cells, by name
set boxes {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]{3}_[a-z0-9]+_[0-9]+$} [$inst getName]]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $boxes]} {
    error "spare picture: no spare cell in $::env(PICTURE_DEF)"
}
puts "spare picture: [llength $boxes] spare cells"

# Every standard cell out, and every wire
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

# Each spare drawn as an M2 obstruction 1 um larger on every side, so that an island of two rows shows as one block
# M2 is drawn in red, which stands apart from the macros. The obstructions live in this session only, and no layout
# is written.
set margin [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer M2]
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
