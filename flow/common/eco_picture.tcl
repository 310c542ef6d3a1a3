# Picture of a metal-only ECO on its level: the level's macros, the spares that the ECO used and its new wires.
# It reads the routing session's DEF, in which only the patch's own wires are regular wiring.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Spares that the ECO used, from its list
set used {}
set report [open $::env(ECO_USED)]
while {[gets $report line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    dict set used [lindex $line 0] 1
}
close $report
if {[dict size $used] == 0} {
    error "eco picture: no used spare in $::env(ECO_USED)"
}

# Every other standard cell out, every fixed wire and obstruction, and the branch pins of the session
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && ![dict exists $used [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
set new_wires 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    if {[$net getWire] ne "NULL"} {
        incr new_wires
    }
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [string match eco_tap_* [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
puts "eco picture: [dict size $used] used spares, $new_wires nets with new wires"

# Each used spare drawn as a 2 um square, since a cell is under a pixel at this scale
# The squares are obstructions of this session only, and no layout is written.
set margin [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer M1]
set xs {}
set ys {}
dict for {name _} $used {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)

# A second picture of the region that holds the used spares, with 20 um around it
set units [expr {double([$block getDbUnitsPerMicron])}]
set x0 [expr {[tcl::mathfunc::min {*}$xs] / $units - 20}]
set y0 [expr {[tcl::mathfunc::min {*}$ys] / $units - 20}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] / $units + 20}]
set y1 [expr {[tcl::mathfunc::max {*}$ys] / $units + 20}]
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.05 $::env(PICTURE_ZOOM_FILE)
