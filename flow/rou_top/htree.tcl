# H-tree of rou_top: core_clk from the middle of the south edge to the centre on M7, east and west on M6,
# down to a tap at each slice clock pin, and the spine's own tree fed from the centre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc htree_buffer {name master x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc htree_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Clock port, spine tree root and slice clock pins
# The spine's tree is built from the port, so the port net holds the roots of that tree alone.
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set spine_roots [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

set slice_pins {}
foreach entry $::slice_clock_pins {
    lassign $entry inst_name pin
    dict set slice_pins $inst_name [[$block findInst $inst_name] findITerm $pin]
}
if {[dict size $slice_pins] != 4} {
    error "htree: [dict size $slice_pins] slice clock pins found, not 4"
}

# The taps lie on two columns (west and east) and two rows (south and north). The bar runs midway between the
# rows, which is the middle of the horizontal arm.
set columns {}
set rows {}
dict for {name iterm} $slice_pins {
    lassign [pin_centre $iterm] x y
    lappend columns $x
    lappend rows $y
}
set west_x [tcl::mathfunc::min {*}$columns]
set east_x [tcl::mathfunc::max {*}$columns]
set south_y [tcl::mathfunc::min {*}$rows]
set north_y [tcl::mathfunc::max {*}$rows]
set bar_y [expr {($south_y + $north_y) / 2.0}]
puts [format "htree: taps at x %.3f and %.3f, y %.3f and %.3f; bar at y %.3f; trunk at x %.3f" \
    $west_x $east_x $south_y $north_y $bar_y $port_x]

# Buffers
# BUFx16f drives the trunk and the bar, BUFx12f each tap; all on the row nearest their point.
set strong [$db findMaster BUFx16f_ASAP7_75t_R]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_R]
set row_height 0.27

set root [htree_buffer htree_root $strong $port_x 1.08]
set centre [htree_buffer htree_centre $strong $port_x $bar_y]
set west [htree_buffer htree_west $strong $west_x $bar_y]
set east [htree_buffer htree_east $strong $east_x $bar_y]

# Trunk
set trunk [htree_net htree_trunk]
[$root findITerm Y] connect $trunk
[$centre findITerm A] connect $trunk

# Bar
set bar [htree_net htree_bar]
[$centre findITerm Y] connect $bar
[$west findITerm A] connect $bar
[$east findITerm A] connect $bar

# Drops and taps
# A tap sits two rows inside the arm from its slice pin, so that its output wire is short and alike at all four.
set drop_west [htree_net htree_drop_west]
set drop_east [htree_net htree_drop_east]
[$west findITerm Y] connect $drop_west
[$east findITerm Y] connect $drop_east
set ::htree_taps {}
dict for {name iterm} [lsort -stride 2 -index 0 $slice_pins] {
    lassign [pin_centre $iterm] x y
    set inward [expr {$y < $bar_y ? 2 * $row_height : -3 * $row_height}]
    set index [string index $name end]
    set tap [htree_buffer htree_tap_$index $tap_master $x [expr {$y + $inward}]]
    [$tap findITerm A] connect [expr {$x < $port_x ? $drop_west : $drop_east}]
    set tap_net [htree_net htree_tap_clock_$index]
    [$tap findITerm Y] connect $tap_net
    $iterm connect $tap_net
    lappend ::htree_taps $name
}

# Spine clock
# The spine's registers must see the slices' internal latency on top of the tap arrival, so the spine's tree
# hangs from a chain of buffers whose length the post-tree hook sets. The chain starts on the trunk at the
# centre, ahead of the centre buffer, so that the spine's tree can meet its target with stages left in the
# chain: fed from the bar, behind the centre buffer, the spine ended late with none. The tree's root buffers
# move to the centre with it.
# The chain hangs from a buffer of the H-tree's own on the trunk, so that the balance, which sizes and adds or
# takes out the chain's stages up to the routed database, never changes a pin of the held trunk.
set spine_tap [htree_buffer htree_spine $strong [expr {$port_x + 2.0}] $bar_y]
[$spine_tap findITerm A] connect $trunk
set ::spine_feed $::env(TOP_SPINE_FEED)
set chain_master [$db findMaster BUFx12f_ASAP7_75t_R]
set chain_input [htree_net $::spine_feed]
[$spine_tap findITerm Y] connect $chain_input
set ::spine_chain {}
for {set stage 0} {$stage < 6} {incr stage} {
    set buffer [htree_buffer spine_delay_$stage $chain_master [expr {$port_x + 2.0}] \
        [expr {$bar_y + ($stage + 2) * $row_height}]]
    [$buffer findITerm A] connect $chain_input
    set chain_input [htree_net spine_delay_${stage}_out]
    [$buffer findITerm Y] connect $chain_input
    lappend ::spine_chain [$buffer getName]
}
$chain_input rename spine_clock
foreach iterm $spine_roots {
    $iterm disconnect
    $iterm connect $chain_input
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {round(($port_x - 3.0) * $dbu) - $width / 2}] \
            [expr {round(($bar_y + $row_height) * $dbu)}]
        puts "htree: spine root [$inst getName] moved to the centre"
    }
}
[$root findITerm A] connect $clock_net
puts "htree: [llength $spine_roots] spine tree roots, [llength $::spine_chain] chain stages"

# Spaced wires for the H-tree
# The trunk and the bar run over 100 um on M7 and M6 through the spine's busiest wiring. Twice the spacing
# there keeps their coupling low and the tap arrivals steady whatever is routed beside them.
create_ndr -name htree_spaced -spacing {M6:M7 *2}
foreach name {htree_trunk htree_bar htree_drop_west htree_drop_east} {
    assign_ndr -ndr htree_spaced -net $name
}

# Keep the H-tree as built
set_dont_touch [get_cells {htree_root htree_centre htree_spine htree_west htree_east htree_tap_*}]
set_dont_touch [get_nets {htree_trunk htree_bar htree_drop_west htree_drop_east htree_tap_clock_*}]
detailed_placement
