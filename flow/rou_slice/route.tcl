# SRAM pin edges kept clear of M5

# The SRAM abstracts end their M4 obstruction 0.1 um inside the pin edge, and
# their M4 supply bars start 0.048 um in. A via from M5 on or near an edge pin
# spreads its M4 landing onto a bar (a short to VDD at a unit-result bank), so
# M5 is blocked over the edge and the pins are reached on M4 from outside.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set edge_width [expr {round(0.3 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set left [expr {[$box xMax] - $edge_width}]
        set right [$box xMax]
    } else {
        set left [$box xMin]
        set right [expr {[$box xMin] + $edge_width}]
    }
    odb::dbObstruction_create $block $m5 $left [$box yMin] $right [$box yMax]
}
