# Slice settings

set sdc_func constraints/tmr_slice/func.sdc

# Macros
set macro_names {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set macro_lefs [lmap name $macro_names { string cat $platform/lef/$name.lef }]
set macro_libs [lmap name $macro_names { string cat $platform/lib/NLDM/$name.lib }]

# Outline: the frozen core of the specification (section Frozen outline), 4,141 sites by 751 rows
# (223.614 x 202.770 um, 225.774 x 204.930 um with the margin). The floorplan stops when the netlist's
# starting utilization passes max_utilization: run 41 started at 61.9% and ended at 65.4% after the
# tree and repair, routed with no marker; a start above 66% would end near 70%, untried here.
set core_sites 4141
set core_rows 751
set utilization 0.62
set max_utilization 0.66
set core_margin 1.08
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
# Routed ECO: slew and load repaired with 10% in hand, clock drivers upsized where a tree pin reads over 58 ps
# at SS on the extracted wires (the specification's 60 ps, with 2 ps in hand), and hold padded to 20 ps on the
# estimates, as the repair stage leaves it, wherever setup keeps 10 ps. The upsized leaf drivers move the
# memory clocks, and left 16.4 ps at a memory's address port.
set eco_slew_margin 10
set eco_clock_slew 58.0
set eco_hold_margin 20
set eco_hold_setup_margin 10
set eco_hold_extra {}

# Scan chains: all flops are on clk, stitched in bands of 5 um
set scan_chains {{clk {0 1 2}}}
set scan_band 5.0

# Register pins that the functional constraints hold by case analysis and the bist mode frees;
# the flow times and repairs the BIST paths with the functional ones (read_flow_sdc)
set case_pins {u_ctrl.bist_select*/QN}
set case_lift timing
