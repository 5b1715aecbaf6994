# Top power grid

# Rails and M5/M6 straps in the band and the channels; the slices block M1 to M6
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5

# M7 straps over the whole die, down to the slices' M6 pins, a strap of each net every 5.12 um
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.736 -pitch 5.12 -offset 1.0

# M8 and M9 meshes with two straps of each net every 10 um, so that one strap of each net runs under every bump
# The nets repeat as VDD VDD VSS VSS: VDD straps are centred at 5.28 and 7.78 um plus multiples of 10, and VSS
# 5 um further; the bumps sit at 25.28 and 50.28 um plus multiples of 50. With one pair every 50 um, the M7 straps
# carried the current up to 25 um sideways and the drop was 5.5% (run 38); with one 1.6 um strap of each net every
# 10 um it was 2.88% once the slices drew their current (run 44). 1.5 um straps 1.0 um apart keep the wide-metal
# spacing.
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width 1.5 -spacing 1.0 -pitch 10.0 -offset 4.2 -nets {VDD VDD VSS VSS}
}

# Vias; the M6-M7 and M8-M9 cut pitches keep the kit's via spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over the slices, M7 straps of each net every 2.56 um, down to the slices' M6 supply pins and up to M8
# At one strap of each net every 5.12 um, with the analysis drawing a slice's current at the middle of each of
# its M6 pins, the M6 from there to the nearest M7 strap alone dropped 6 mV (run 44). Over the band and the
# channels M7 keeps its 5.12 um pitch and the top's signals their room.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tmr_slice -halo [list $slice_halo $slice_halo]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.736 -pitch 2.56 -offset 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# Reach the memories' M4 supply bars from the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64} -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}
