# Slice power grid: M1 and M2 rails, M5 straps, nothing above M5

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The kit's cells have their supply on M1, doubled on M2 so that the M5
# straps can drop to the rails. The M5 straps are the slice's supply pins,
# which the top reaches from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs
# Their supply pins are horizontal M4 bars across the whole macro, and the
# M5 straps of the core grid run over them, so vias from M4 to M5 join them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_256x32} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
