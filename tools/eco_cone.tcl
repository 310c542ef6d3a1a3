# Synthesis of an ECO's cone onto the spare kinds of its level alone, set up by eco.mk

set top $::env(CONE_TOP)
set out $::env(CONE_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir [file dirname $out]

# The spares are RVT, so only the RVT views are read
set libs {}
foreach group {SIMPLE_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz AO_RVT_SS_nldm_211120.lib.gz
    OA_RVT_SS_nldm_211120.lib.gz} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_$group
}
read_liberty {*}$libs

# Logic kinds of the island mix; flops, clock gates and ties are placed by the ECO stage itself
set kinds {}
set mix [open $::env(CONE_MIX)]
while {[gets $mix line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line kind cell count
    if {$kind ni {flop icg tiehi tielo}} {
        lappend kinds $cell
    }
}
close $mix
set_dont_use {*}
unset_dont_use $kinds
if {[info exists ::env(CONE_DONT_USE)] && $::env(CONE_DONT_USE) ne ""} {
    set_dont_use $::env(CONE_DONT_USE)
}
puts "cone: kinds $kinds"

read_rtl -top $top $::env(CONE_FILE)
set_port_buffer -none
set_thread_count 1
synthesize -goal $::env(CONE_GOAL) -effort high

write_netlist $out
report_cell_usage
