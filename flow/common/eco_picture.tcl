# Picture of a functional ECO on its routed level: the level's macros and the ECO's cells and wires

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Cells that the ECO added, from its report
set added {}
set report [open $::env(ECO_CELLS)]
while {[gets $report line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "added"} {
        dict set added [lindex $fields 1] 1
    }
}
close $report

# Every other standard cell out, and every wire but those of the ECO's nets
set kept_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set kept_nets [$net getName] 1
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && ![dict exists $added [$inst getName]]} {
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
    if {![dict exists $kept_nets [$net getName]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

# Each ECO cell drawn as a 2 um square, since a cell is under a pixel at this scale
# The squares are obstructions of this session only, and no layout is written.
set margin [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer M1]
set xs {}
set ys {}
dict for {name _} $added {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)

# A second picture of the region that holds the ECO's cells, with 20 um around it
set units [expr {double([$block getDbUnitsPerMicron])}]
set x0 [expr {[tcl::mathfunc::min {*}$xs] / $units - 20}]
set y0 [expr {[tcl::mathfunc::min {*}$ys] / $units - 20}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] / $units + 20}]
set y1 [expr {[tcl::mathfunc::max {*}$ys] / $units + 20}]
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.05 $::env(PICTURE_ZOOM_FILE)
