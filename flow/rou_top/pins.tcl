# Top pins by edge: completions west and east on the horizontal arm, release north, the rest south

source $::env(TOP_FLOW_DIR)/outline.tcl
set block [ord::get_db_block]

# core_clk
# The chip's clock spine arrives at the middle of the south edge, and the H-tree trunk climbs from there on M7.
place_pin -pin_name core_clk -layer M7 -location [list [expr {$die_width / 2.0}] 0] -force_to_die_boundary

# Sort the ports by edge
set west {}
set east {}
set north {}
set south {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND} || $name eq "core_clk"} {
        continue
    }
    if {[regexp {^cmp[0-3]_} $name]} {
        lappend west $name
    } elseif {[regexp {^cmp[4-7]_} $name]} {
        lappend east $name
    } elseif {[regexp {^rel_} $name]} {
        lappend north $name
    } else {
        lappend south $name
    }
}

# Completion ports span the horizontal arm on both sides
set arm_span "[expr {$arm_bottom + 0.5}]-[expr {$arm_top - 0.5}]"
set_io_pin_constraint -pin_names $west -region left:$arm_span
set_io_pin_constraint -pin_names $east -region right:$arm_span

# Release, dispatch, register port, clocks, resets and test span the vertical arm
set spine_span "[expr {$spine_left + 0.5}]-[expr {$spine_right - 0.5}]"
set_io_pin_constraint -pin_names $north -region top:$spine_span
set_io_pin_constraint -pin_names $south -region bottom:$spine_span

# The pin plan, when the build names one
source [file join [file dirname [info script]] .. common pin_plan.tcl]
