# Slice clock tree: SRAMs off the tree, clock wires on M5, gates sizable

set block [ord::get_db_block]

# The tree builder would put the seven SRAMs on a macro tree of their own,
# clocked well ahead of the registers. We take their clock pins off here and
# hang them on the register tree in the post-tree hook.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# The platform estimates clock wires at 51 ohm/um, while the router puts the
# trunks on M4 and M5 (19 ohm/um on M5)
set_wire_rc -clock -layer M5

# Clock gate sizes: the tree builder may size the kit's plain gates in this stage, so that a gate drives its
# registers without a buffer of its own; the DC variants stay barred
set ::env(DONT_USE_CELLS) [concat [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) ICG*] {ICGx*DC*}]
puts "cts: cells barred in this stage: $::env(DONT_USE_CELLS)"
