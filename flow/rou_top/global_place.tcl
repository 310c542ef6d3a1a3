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

source [file join [file dirname [info script]] .. common spares.tcl]
