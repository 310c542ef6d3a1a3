# Picture of the routed top's structure: slices, descriptor SRAMs, the spine's cells and the H-tree

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)
set block [ord::get_db_block]

# Fill, decap and tap cells out
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

# Supply pins and straps out
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

# Only the H-tree's wires stay: trunk, bar, drops, taps, the spine's delay chain and the descriptor SRAMs' chain
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        continue
    }
    if {![regexp {^(htree|spine_delay|spine_clock|sram_clock|tap_clock)} [$net getName]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
# H-tree wires drawn 2 um wide, since their own width is under a pixel here
# The widened copies are obstructions of this session only, and no layout is written.
set margin [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {![regexp {^(htree|spine_delay|spine_clock|sram_clock|tap_clock)} [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            odb::dbObstruction_create $block [$path_shape cget -layer] \
                [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]
        }
    }
}

save_image -resolution 0.25 $::env(TOP_PICTURE)
