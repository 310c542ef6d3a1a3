# Picture of the top from its DEF, placed or routed

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)

# The supply mesh is left out of the picture, where it would hide the spine's cells
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution 0.6 $::env(TOP_PICTURE)
