# Picture of the routed top's H-tree over the outlines of the slices and descriptor SRAMs

source [file join [file dirname [info script]] htree_hold.tcl]

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
read_def $::env(TOP_DEF)

set htree [htree_nets]
if {[llength $htree] != 8} {
    error "htree: [llength $htree] H-tree nets found, not 8: $htree"
}

# Display controls and highlights work only in the GUI, so the drawing runs inside it
proc htree_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true

    # H-tree in green, the spine's feed and delay chain in magenta
    select -type Inst -name "htree_*" -highlight 0
    foreach name $::htree {
        select -type Net -name $name -highlight 0
    }
    select -type Inst -name "spine_delay_*" -highlight 3
    select -type Net -name spine_feed -highlight 3

    gui::fit
    save_image -resolution 0.25 $::env(TOP_PICTURE)
}

# save_image only warns when it can't write its file, so the picture is looked for afterwards
file delete $::env(TOP_PICTURE)
gui::show htree_picture false
if {![file exists $::env(TOP_PICTURE)]} {
    error "htree: no picture written to $::env(TOP_PICTURE)"
}
