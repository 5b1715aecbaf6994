# Top settings

set sdc_func constraints/tmr_top/func.sdc

# Macros and the hardened slice
set slice_views [file dirname $build]/tmr_slice/views
set macro_lefs [list \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeregfile_128x64.lef \
  $slice_views/tmr_slice.lef]
set macro_libs [list \
  $platform/lib/NLDM/fakeram_256x64.lib \
  $platform/lib/NLDM/fakeregfile_128x64.lib \
  $slice_views/tmr_slice_ss.lib]
set macro_libs_FF [list \
  $platform/lib/NLDM/fakeram_256x64.lib \
  $platform/lib/NLDM/fakeregfile_128x64.lib \
  $slice_views/tmr_slice_ff.lib]

# Outline: the frozen die of the specification (section Frozen outline), a core of 8,548 sites by
# 1,711 rows (461.592 x 461.970 um, 463.752 x 464.130 um with the margin), planned as two slices and
# a 10 um channel across, two slices and a 52 um band up
set core_sites 8548
set core_rows 1711
set core_margin 1.08
set band_height 52.0
set channel_width 10.0
set macro_halo 1.08
set slice_halo 1.08

# Routing
set min_layer M2
set max_layer M7
set horizontal_pin_layer M4
set vertical_pin_layer M5

# Scan: flops that stay plain
set scan_exclude {*sync_meta* u_tap.*}

# Placement
set place_density 0.60
set setup_margin 0
set port_buffer BUFx4_ASAP7_75t_R

# Clock tree and routing
# Hold is repaired with 10 ps in hand. With 20, alone or inside only (10 on the ports' paths), its buffers on
# the expiry lanes' ready inputs cost those port paths up to 37 ps of setup after routing (runs 46 to 49), and
# the routed hold of those paths stayed at 1 to 4 ps.
set hold_margin 10
set clock_min_layer M4
# Own trunk and H: a trunk buffer at most every 116 um, leaves 3 um off the slice pins; the band's tap is delayed
# in steps of a BUFx4 (at most 16) until the slice-interface registers are within half a step of the slices'
# registers, or within 12 ps where no step is needed
set trunk_step 116.0
set leaf_offset 3.0
set balance_rounds 16
set balance_tolerance 12.0

# Routed ECO: slew and load repaired with 10% in hand, clock drivers upsized where a tree pin reads over 58 ps
# at SS on the extracted wires (the specification's 60 ps, with 2 ps in hand), and hold padded to 21 ps on the
# estimates (sign-off reads 3 to 5 ps less) wherever setup keeps 10 ps; the time inputs get 6 ps more.
# A hold buffer adds about 10 ps at FF and 25 ps at SS, so with 20 ps of setup kept the expiry lanes' ready
# paths (34 ps of setup on the estimates) could take no further buffer and stopped at 16.9 ps of hold.
set eco_slew_margin 10
set eco_clock_slew 58.0
set eco_hold_margin 21
set eco_hold_setup_margin 10
set eco_hold_extra {time_clk 6}
# Setup is then repaired to 8 ps on the estimates, which removes or resizes hold buffers where hold allows
set eco_setup_margin 8

# Scan chains: the top's clk flops on three chains, its time_clk flops on one of their own
# Chains 0 to 11 run through the slices, three each.
set scan_chains {{clk {12 13 14}} {time_clk {15}}}
set scan_band 5.0
set scan_blocks {u_slice0 u_slice1 u_slice2 u_slice3}
set scan_block_chains 3

# Register pins that the functional constraints hold by case analysis and the bist mode frees; at the
# top only electrical repair lifts it: the hold buffers of the BIST paths, when timed with the functional
# ones, crowded the pins of the expiry FIFOs, and the router left 34 markers there (run 37)
set case_pins {bist_en*/QN}
set case_lift electrical
