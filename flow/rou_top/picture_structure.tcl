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

# Only the H-tree's wires stay: trunk, bar, drops, taps and the spine's delay chain
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        continue
    }
    if {![regexp {^(htree|spine_delay|tap_clock)} [$net getName]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
save_image -resolution 0.25 $::env(TOP_PICTURE)
