# Slice settings

set sdc_func constraints/tmr_slice/func.sdc

# Macros
set macro_names {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set macro_lefs [lmap name $macro_names { string cat $platform/lef/$name.lef }]
set macro_libs [lmap name $macro_names { string cat $platform/lib/NLDM/$name.lib }]

# Outline
set utilization 0.62
set core_margin 1.08
set band_height 52.0
set channel_width 10.0
set min_macro_channel 6.0
set macro_halo 1.08

# Routing
set min_layer M2
set max_layer M6
set pin_layer M5

# Scan: flops that stay plain
set scan_exclude {*sync_meta*}

# Placement
set place_density 0.60
# Repair setup with 5 ps in hand: sign-off read a port path 2 ps worse than the routed estimate (run 37)
set setup_margin 5
set port_buffer BUFx4_ASAP7_75t_R

# Clock tree and routing
# Hold is repaired with 20 ps in hand: timed flat with the top, hold inside the slice read 11 ps worse (run 34)
set hold_margin 20
set clock_min_layer M4

# Scan chains: all flops are on clk, stitched in bands of 5 um
set scan_chains {{clk {0 1 2}}}
set scan_band 5.0

# Register pins that the functional constraints hold by case analysis and the bist mode frees;
# the flow times and repairs the BIST paths with the functional ones (read_flow_sdc)
set case_pins {u_ctrl.bist_select*/QN}
set case_lift timing
