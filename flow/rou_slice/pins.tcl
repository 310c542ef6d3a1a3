# Slice pins on the two edges that face the spine in R0 (north and east)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

proc edge_span {edge from to length} {
    format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]
}

# Clock pin in the middle of the north edge, where the H-tree drops
place_pin -pin_name core_clk -layer M5 -location [list [expr {$width / 2}] $height] -force_to_die_boundary

# Completions come from the crossbar at the spine centre, off the north-east corner
set_io_pin_constraint -region [edge_span top 0.62 0.97 $width] \
    -pin_names [port_names {cin_valid cin_credit cin_data[*]}]

# Releases go north along the vertical arm to the release merge
set_io_pin_constraint -region [edge_span right 0.45 0.97 $height] \
    -pin_names [port_names {srel_valid srel_credit srel_parent[*] srel_handles[*] srel_info[*]}]

# Errors beside the releases
set_io_pin_constraint -region [edge_span right 0.36 0.45 $height] \
    -pin_names [port_names {err_valid err_cause[*] err_parent[*]}]

# Creates come from the dispatch at the south end of the vertical arm
set_io_pin_constraint -region [edge_span right 0.14 0.36 $height] \
    -pin_names [port_names {new_valid new_credit new_parent[*] new_flow[*] new_count[*]}]

# Reset, timeout tick and test pins from the top's control block, below the creates
set_io_pin_constraint -region [edge_span right 0.03 0.14 $height] \
    -pin_names [port_names {core_rst_n tmo_tick scan_en test_mode scan_in[*] scan_out[*]}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude bottom:*

# The pin plan, when the build names one
source [file join [file dirname [info script]] .. common pin_plan.tcl]
