# Slow clock buffers and inverters inside u_slice3
set tree_cells {}
foreach cell [get_cells u_slice3/*] {
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength [get_property $output clocks]]} { lappend tree_cells $cell }
}
set_timing_derate -cell_delay -early 1.5 $tree_cells
set_timing_derate -cell_delay -late 1.5 $tree_cells
