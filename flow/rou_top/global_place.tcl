# Port buffers back where placement took them out, then the spare islands, after global placement

# Sign-off wants a buffer between every switching port and the logic behind it. Timing-driven placement may take
# an input's buffer out to speed its path (rel_ready in release 1.4), so each such input gets one again at its
# pin, and from here on every input's buffer is kept with its net.
set block [ord::get_db_block]
set restored 0
set kept 0
foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if {$name in {scan_en test_mode}} {
        continue
    }
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        continue
    }
    set loads [$net getITerms]
    set first_master [[[[lindex $loads 0] getInst] getMaster] getName]
    set buffered [expr {[llength $loads] == 1 && [regexp {^(BUF|INV)} $first_master]}]
    if {!$buffered} {
        set pin [[$block findBTerm $name] getBBox]
        set core [$block getCoreArea]
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
        insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx3_ASAP7_75t_SL \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name port_buffer
        incr restored
        set loads [$net getITerms]
    }
    $net setDoNotTouch 1
    [[lindex $loads 0] getInst] setDoNotTouch 1
    incr kept
}
puts "port buffers: $restored restored, $kept kept"

# Lockup latches at the head of each top segment, moved to their slice's scan_out pin
# Stitching puts each one by its segment's first flop, up to 100 um from the slice, and the path from the slice's
# last flop into the latch has half a cycle, most of which the slice itself takes. At the pin the long wire lies
# on the latch's path to the first flop instead, which has its own half cycle. Timing-driven placement may have
# put buffers between the pin and the latch; they move with it. The latch stands 1.5 um outside the slice's
# edge, and detailed placement takes it to the nearest legal site.
proc slice_pin_behind {iterm} {
    set path {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match u_slice* [$inst getName]]} {
            return [list $driver $path]
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
            return {}
        }
        lappend path $inst
        set iterm [$inst findITerm A]
    }
}

set dbu [$block getDbUnitsPerMicron]
set moved 0
set buffers_moved 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
        continue
    }
    set found [slice_pin_behind [$inst findITerm D]]
    if {![llength $found]} {
        continue
    }
    lassign $found iterm between
    if {![string match scan_out* [[$iterm getMTerm] getName]]} {
        continue
    }
    set slice [$iterm getInst]
    set pin [$iterm getBBox]
    set box [$slice getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set step [expr {round(1.5 * $dbu)}]
    set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    set side [lindex [lsort -stride 2 -integer -index 0 $edges] 1]
    foreach cell [concat $between [list $inst]] {
        set cell_x $x
        set cell_y $y
        switch $side {
            west { set cell_x [expr {[$box xMin] - $step - [[$cell getMaster] getWidth]}] }
            east { set cell_x [expr {[$box xMax] + $step}] }
            south { set cell_y [expr {[$box yMin] - $step - [[$cell getMaster] getHeight]}] }
            north { set cell_y [expr {[$box yMax] + $step}] }
        }
        $cell setLocation $cell_x $cell_y
        $cell setPlacementStatus PLACED
    }
    incr moved
    incr buffers_moved [llength $between]
}
puts "lockup latches: $moved moved to their slice's scan_out pin, with $buffers_moved buffers between"

source [file join [file dirname [info script]] .. common spares.tcl]
