# Floorplan stage

source flow/common.tcl
source flow/$design/setup.tcl

# Read the netlist
read_libraries
read_verilog $build/1_synth.v
link_design $design
read_flow_sdc

# Draw the block's outline, macros and pins
source flow/$design/floorplan.tcl

# Cut the rows around the macros and place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $min_layer-$max_layer
save_stage 2_floorplan
