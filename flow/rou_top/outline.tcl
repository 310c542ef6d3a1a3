# Outline of rou_top: four slices around a cross-shaped spine

# Slice size from its abstract
proc lef_macro_size {lef_file macro} {
    set text [read [open $lef_file]]
    set start [string first "MACRO $macro\n" $text]
    if {$start < 0 || ![regexp -start $start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
        error "no SIZE of $macro in $lef_file"
    }
    list $width $height
}

# Round up to the next point of a grid
proc snap_up {value pitch {offset 0}} {
    format %.3f [expr {$offset + ceil(($value - $offset) / $pitch - 1e-9) * $pitch}]
}

lassign [lef_macro_size $::env(SLICE_LEF) rou_slice] slice_width slice_height

# Arms and edge channels
set spine_width $::env(SPINE_WIDTH)
set arm_height $::env(ARM_HEIGHT)
set edge_channel $::env(EDGE_CHANNEL)

# The die width is put on the M7 grid twice over so that the middle of the south edge, where core_clk
# enters, lies exactly on an M7 track (offset 0.016, pitch 0.064).
set die_width [snap_up [expr {2 * $slice_width + $spine_width + 2 * $edge_channel}] 0.128 0.032]
set die_height [snap_up [expr {2 * $slice_height + $arm_height + 2 * $edge_channel}] 0.27]

# Spine as built, after rounding
set spine_left [format %.3f [expr {$edge_channel + $slice_width}]]
set spine_right [format %.3f [expr {$die_width - $edge_channel - $slice_width}]]
set arm_bottom [format %.3f [expr {$edge_channel + $slice_height}]]
set arm_top [format %.3f [expr {$die_height - $edge_channel - $slice_height}]]

# The core keeps one row clear of the die edge
set core_margin 0.27

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    switch [lindex $argv 0] {
        die { puts "0 0 $die_width $die_height" }
        core {
            puts [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
        }
        default {
            puts "slice $slice_width x $slice_height, die $die_width x $die_height"
            puts "spine x $spine_left to $spine_right, arm y $arm_bottom to $arm_top"
        }
    }
}
