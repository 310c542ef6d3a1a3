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

# Clock gate sizes
# The platform bars every ICG from the flow's cell choice, which leaves the tree builder a buffer under each gate
# that it can't size. The top's branch gates drive whole register groups, so in this stage the tree builder may
# size the kit's plain gates; the DC variants stay barred, as in synthesis. The stage sets its cells from this
# list after the hook, and the stages before and after keep the platform's list, so placement never resizes the
# synthesized gates.
set ::env(DONT_USE_CELLS) [concat [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) ICG*] {ICGx*DC*}]
puts "pre_cts: cells barred in this stage: $::env(DONT_USE_CELLS)"

# The platform estimates clock wires at 51 ohm/um, while the router puts them on M5 and above
set_wire_rc -clock -layer M5

# Port buffers
# Sign-off wants a buffer between every signal port and the logic behind it. The repairs after the tree may take
# out a port buffer, or move its loads onto the port, to speed a path, so each port net that placement left with
# one buffer or inverter on it is kept from here on, with that cell.
set kept 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        $net setDoNotTouch 1
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "pre_cts: $kept port buffers kept"
