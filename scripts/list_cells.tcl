# Instances of one saved stage, with master and area, for the count by origin

foreach lef [split $::env(CELL_LIST_LEFS)] {
    read_lef $lef
}
read_db $::env(CELL_LIST_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CELL_LIST_OUT) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $out [format "%s %s %.5f %d" [$inst getName] [$master getName] $area [$master isBlock]]
}
close $out
