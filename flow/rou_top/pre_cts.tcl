# Slices and SRAMs off the clock before the tree builder

# The builder makes the spine's tree from the core_clk port, with its clock gates balanced in. The slices join
# the clock by the H-tree after it (htree.tcl), and the SRAMs by buffers on the register tree, since the builder
# would put both on a macro tree of their own.
set block [ord::get_db_block]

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
