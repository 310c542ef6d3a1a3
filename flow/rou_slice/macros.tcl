# SRAM row along the south edge of the slice, away from the spine

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

proc find_macro {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro placement: [llength $found] instances of $master match $pattern, expected one"
    }
    return [lindex $found 0]
}

# Row from west to east
# The SRAMs have all their pins on one side edge (west in R0, east in MY),
# so they stand in pairs whose pin edges face a shared channel, and the
# backs of neighbouring pairs abut. Unit-result banks 0 and 1 are read
# together for a release of a parent below 128, banks 2 and 3 for the rest,
# and the two merge-word copies share every write. The link SRAM comes
# last, its pins towards the open core east of the row.
set row [list \
    [find_macro {g_bank\W*0\W} fakeregfile_128x64] MY \
    [find_macro {g_bank\W*1\W} fakeregfile_128x64] R0 \
    [find_macro {g_bank\W*2\W} fakeregfile_128x64] MY \
    [find_macro {g_bank\W*3\W} fakeregfile_128x64] R0 \
    [find_macro {u_copy_a\W} fakeregfile_128x64] MY \
    [find_macro {u_copy_b\W} fakeregfile_128x64] R0 \
    [find_macro {u_link\W} fakeram7_256x32] MY]

# Three channels and the open strip east of the row share the width that
# the macros leave, at most 12 um each
set macro_width 0.0
foreach {inst orient} $row {
    set macro_width [expr {$macro_width + [[$inst getMaster] getWidth] / double($dbu)}]
}
set channel [expr {min(12.0, ($core_width - $macro_width) / 4.0)}]
set channel [expr {floor($channel / 0.216) * 0.216}]
if {$channel < 6.0} {
    error "macro placement: channels of $channel um are too narrow for the SRAM pins"
}

set x $core_x
foreach {inst orient} $row {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    puts [format "macro %-40s %-4s at %7.3f %7.3f" [$inst getName] $orient $x $core_y]
    set x [expr {$x + $width}]
    if {$orient eq "MY"} {
        set x [expr {$x + $channel}]
    }
}
puts [format "macro channels %.3f um" $channel]
