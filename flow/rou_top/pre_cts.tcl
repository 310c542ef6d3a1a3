# Slices and SRAMs off the clock before the tree builder

# The builder makes the spine's tree from the core_clk port, with its clock gates balanced in. The slices join
# the clock by the H-tree after it (htree.tcl), and the SRAMs by buffers on the register tree, since the builder
# would put both on a macro tree of their own.
set block [ord::get_db_block]

# Nets named like a port
# Scan stitching moves a scan_out port onto its chain and leaves the old net, a tie cell's net, under the port's
# name. A DEF reader joins the two by name, so the old net is renamed here.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && [$net getName] ne [[$bterm getNet] getName]} {
        set name [string map {[ _ ] {}} [$bterm getName]]_inside
        puts "pre_cts: net [$net getName] renamed $name, apart from its port"
        $net rename $name
    }
}

set clock_net [[$block findBTerm core_clk] getNet]
set ::slice_clock_pins {}
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "rou_slice"} {
        lappend ::slice_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    } else {
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    }
    $iterm disconnect
}
puts "pre_cts: [llength $::slice_clock_pins] slice and [llength $::sram_clock_pins] SRAM clock pins off the tree"

# The platform estimates clock wires at 51 ohm/um, while the router puts them on M5 and above
set_wire_rc -clock -layer M5
