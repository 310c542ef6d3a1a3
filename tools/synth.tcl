# Synthesis of one level at the slow corner, set up by flow.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# Libraries: three thresholds at SS, macros last
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    lappend libs $lib
}
read_liberty {*}$libs

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells the flow can't scan or route well
# The kit's xp and x1p sizes are barred as in the platform, for congestion.
# Flops without a scan twin (DFFHQx4 has Q only), falling-edge flops and
# latches are barred, so that every register can become an SDFH later.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFL* DHL* DLL* DFFASRHQN* ICGx*DC_*}

# Sources
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_SOURCES)

# Registers stay as written, so that the RTL check and eqcheck can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates from the kit's ICG, test enable tied here and joined to scan_en
# after the floorplan
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

set_thread_count 1

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

# Results
write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
