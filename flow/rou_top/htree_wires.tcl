# H-tree wires, drawn once on the globally routed top and held from then on
#
# The H-tree's nets are routed here alone, with every other signal net set aside, on a global route of their
# own that keeps them to M6 and M7 between their pins. Their shapes go to htree_wires.txt, from which the
# routing stages hold them as fixed special wiring while the router works (htree_hold.tcl) and give them back
# as ordinary wiring afterwards. In release 1.4 the router took part of the bar off M6 and the tap arrivals
# spread over 10.4 ps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(TOP_FLOW_DIR)/htree_hold.tcl

set block [ord::get_db_block]
set held [htree_nets]
if {[llength $held] != 8} {
    error "htree: [llength $held] H-tree nets found, not 8: $held"
}

set aside {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $held} {
        continue
    }
    $net setSpecial
    lappend aside $net
}
foreach name $held {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "htree: [llength $held] nets routed alone, [llength $aside] set aside"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/htree_wires_drc.rpt -verbose 0

# Every H-tree net must be routed, and its long runs must lie on M6 and M7
set report [open $::env(REPORTS_DIR)/htree_wires.txt w]
set lines {}
foreach name $held {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        error "htree: $name has no wire"
    }
    set lengths [htree_layer_lengths $net]
    set total 0.0
    set upper 0.0
    dict for {layer length} $lengths {
        set total [expr {$total + $length}]
        if {$layer in {M6 M7}} {
            set upper [expr {$upper + $length}]
        }
    }
    set line [format "%-18s %7.1f um, %5.1f%% on M6 and M7: %s" $name $total [expr {100.0 * $upper / $total}] \
        [join [lmap {layer length} $lengths { format "%s %.1f" $layer $length }] ", "]]
    puts $report $line
    puts "htree: $line"
    if {$total > 20.0 && $upper < 0.95 * $total} {
        error "htree: $name runs [format %.1f [expr {$total - $upper}]] um below M6"
    }
}
close $report

htree_write_shapes $held $::env(RESULTS_DIR)/htree_wires.txt
foreach net $aside {
    $net clearSpecial
}
