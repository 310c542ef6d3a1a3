# Slices in the quadrants and descriptor SRAMs in the vertical arm

source $::env(TOP_FLOW_DIR)/outline.tcl
set block [ord::get_db_block]

# Snap a lower-left corner so that the macro's pins land on the top's tracks. A mirrored copy counts its
# pins from the far edge, so its corner is snapped by that edge instead.
proc on_track {corner size mirrored pitch offset} {
    if {$mirrored} {
        set far [expr {round(($corner + $size - 2 * $offset) / $pitch) * $pitch + 2 * $offset}]
        return [format %.3f [expr {$far - $size}]]
    }
    format %.3f [expr {round($corner / $pitch) * $pitch}]
}

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# Slices
# Each copy is turned so that its clock pin and ports face the spine: the abstract as drawn is the
# south-west copy, with its ports on the north and east edges.
set slice_places [dict create \
    u_slice0 [list R0   $edge_channel $edge_channel] \
    u_slice1 [list MY   [expr {$spine_right}] $edge_channel] \
    u_slice2 [list MX   $edge_channel [expr {$arm_top}]] \
    u_slice3 [list R180 [expr {$spine_right}] [expr {$arm_top}]]]

set slices [instances_of $block rou_slice]
if {[llength $slices] != 4} {
    error "expected four rou_slice instances, found [llength $slices]: $slices"
}
foreach name $slices {
    set key [lindex [split $name /] end]
    if {![dict exists $slice_places $key]} {
        error "slice instance $name is not one of [dict keys $slice_places]"
    }
    lassign [dict get $slice_places $key] orient x y
    set x [on_track $x $slice_width [expr {$orient in {MY R180}}] 0.048 0.012]
    set y [on_track $y $slice_height [expr {$orient in {MX R180}}] 0.048 0.012]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Descriptor SRAMs
# The banks stand in pairs against the slices, just south and just north of the horizontal arm. Their pins
# are all on one long edge, which faces the arm's centre line: R0 for the east copy, MY for the west one. The
# north pair is also flipped top to bottom (MX, R180), so that all four clock pins sit next to the centre.
set sram_gap 2.0
set srams [instances_of $block fakeram_256x128]
if {[llength $srams] != 4} {
    error "expected four fakeram_256x128 instances, found [llength $srams]: $srams"
}
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double([$block getDbUnitsPerMicron])}]
set sram_height [expr {[$sram_master getHeight] / double([$block getDbUnitsPerMicron])}]
set west_x [expr {$spine_left + $sram_gap}]
set east_x [expr {$spine_right - $sram_gap - $sram_width}]
set south_y [expr {$arm_bottom - $sram_gap - $sram_height}]
set north_y [expr {$arm_top + $sram_gap}]
set sram_places [list \
    [list MY $west_x $south_y] [list R0 $east_x $south_y] \
    [list R180 $west_x $north_y] [list MX $east_x $north_y]]

foreach name $srams place $sram_places {
    lassign $place orient x y
    set x [on_track $x $sram_width [expr {$orient in {MY R180}}] 0.048 0.012]
    set y [on_track $y $sram_height [expr {$orient in {MX R180}}] 0.048 0.012]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Keep the top's cells on the cross
# Each blockage covers a quadrant from the die corner to the spine, slice and edge channel together.
set die_corners [list \
    [list 0 0 $spine_left $arm_bottom] \
    [list $spine_right 0 $die_width $arm_bottom] \
    [list 0 $arm_top $spine_left $die_height] \
    [list $spine_right $arm_top $die_width $die_height]]
foreach box $die_corners {
    create_blockage -region $box
}
