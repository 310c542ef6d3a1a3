# Used by the hand-off sessions: libraries, port groups and the figures that are compared

# Kit libraries of one corner
# The SRAM views are typical only, so every corner reads the same three files.
proc read_corner_libraries {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set stem $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
            read_liberty [expr {[file exists $stem.gz] ? "$stem.gz" : $stem}]
        }
    }
    foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x128} {
        read_liberty $lib_dir/$macro.lib
    }
}

# Port groups of each level: name, direction, ports

set port_groups(rou_top) {
    completion_in   in  {cmp*_valid cmp*_data[*]}
    completion_out  out {cmp*_ready}
    dispatch_in     in  {disp_valid disp_data[*]}
    dispatch_out    out {disp_ready disp_tag_valid disp_tag[*]}
    release_in      in  {rel_ready}
    release_out     out {rel_valid rel_data[*] rel_info[*]}
    register_in     in  {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
    register_out    out {cfg_ack cfg_rdata[*]}
    reset_in        in  {core_rst_n cfg_rst_n}
    test_in         in  {scan_en test_mode scan_in[*]}
    test_out        out {scan_out[*]}
}

set port_groups(rou_slice) {
    completion_in   in  {cin_valid cin_data[*]}
    completion_out  out {cin_credit}
    create_in       in  {new_valid new_parent[*] new_flow[*] new_count[*]}
    create_out      out {new_credit}
    release_in      in  {srel_credit}
    release_out     out {srel_valid srel_parent[*] srel_handles[*] srel_info[*]}
    error_out       out {err_valid err_cause[*] err_parent[*]}
    control_in      in  {tmo_tick core_rst_n}
    test_in         in  {scan_en test_mode scan_in[*]}
    test_out        out {scan_out[*]}
}

# Worst setup and hold slack of each group, one line each into the channel
proc write_group_slacks {channel design {suffix ""}} {
    set grouped {}
    foreach {group direction patterns} $::port_groups($design) {
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} { error "no port of $design matches $patterns" }
        foreach port $ports { lappend grouped [get_full_name $port] }
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        foreach {figure delay} {setup_slack max hold_slack min} {
            set paths [find_timing_paths $side $ports -path_delay $delay]
            if {[llength $paths]} {
                set value [format %.2f [get_property [lindex $paths 0] slack]]
            } else {
                set value none
            }
            puts $channel "$group $figure${suffix}_ps $value"
        }
    }

    # Every port but the clocks and supplies belongs to a group
    set ungrouped {}
    if {![catch {ord::get_db_block} block] && $block ne "NULL"} {
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} { lappend ungrouped [$bterm getName] }
        }
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { lappend ungrouped {*}[lmap source [get_property $clock sources] { get_full_name $source }] }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name ni $grouped && $name ni $ungrouped} { error "port $name of $design is in no group" }
    }
}

# Earliest and latest rising clock arrival at register clock pins, with the clock tree inside macros
proc write_clock_latency {channel} {
    with_output_to_variable text { report_clock_latency -include_internal_latency -digits 2 }
    set clock ""
    set edge ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock]} continue
        if {[regexp {^(rise|fall) -> } $line -> edge]} continue
        if {$edge eq "rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
            set latency($clock) [list $early $late]
        }
    }
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} continue
        set name [get_name $clock]
        if {![info exists latency($name)]} { error "no rising latency of $name in the clock latency report" }
        puts $channel "$name latency_min_ps [lindex $latency($name) 0]"
        puts $channel "$name latency_max_ps [lindex $latency($name) 1]"
    }
}
