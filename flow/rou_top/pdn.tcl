# Power grid of rou_top: M8 and M9 mesh over the die, down to the spine's rails and the slices' M5 pins

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M6 and M7 carry no straps, so the clock trunk and the top's wires over the slices keep those layers.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M9 carries nothing else, so its straps stand twice as dense as M8's: with both at 10.8 um the drop from the
# bumps to the slices' pins read 6% against the top's 2%. Straps of 1 um and more need 1 um of spacing, so 1.6 um
# is the widest that this pitch takes. Over the spine M8
# keeps the wider pitch, because each of its crossings with an M5 strap takes a via stack through the M6 and M7
# tracks.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The default cuts of the V6 layer in a stack from M5 stand closer than the deck allows, and those between
# M8 and M9 break the GDS wire check, so both get a wider cut pitch.
# A stack from M5 to M8 leaves an upright M6 pad as tall as its via array, and M6 may run upright for 0.64 um at
# most; five rows also give the V6 and V7 arrays the same rows, so that M7 encloses every V7 cut.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 5
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Descriptor SRAMs
# Their M4 supply rails are crossed by the core grid's M5 straps.
define_pdn_grid -name descriptor_srams -voltage_domains CORE -macro -cells {fakeram_256x128} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid descriptor_srams -layers {M4 M5}

# Slices
# Their supply pins are thin M5 straps, 2.976 um apart, reached by stacked vias from M8. Over the slices M8 has
# straps of its own, VDD and VSS alternating every 0.675 um, so that no point of a pin lies more than 0.675 um
# from a via stack of its net; the top's routing over the slices is light, while the spine keeps the sparser M8.
# Most of the top's drop lies in these last microns, since the drop analysis draws a slice's whole current from
# its pins near the middle row.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {rou_slice} -halo {0.5 0.5 0.5 0.5}
lassign $::env(TOP_SLICE_M8) width spacing pitch offset
add_pdn_stripe -grid slices -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 5
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114
