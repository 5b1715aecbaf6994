# Routing stage

set flow_corners {SS FF}
source flow/common.tcl
source flow/$design/setup.tcl
open_stage 8_clock_tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_sdc

# Route globally, repair on the routes' parasitics, then route in detail
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
global_route -congestion_report_file $build/9_route.congestion.rpt
estimate_parasitics -global_routing
repair_design_free
repair_timing -setup -setup_margin $setup_margin
source flow/$design/eco.tcl

# Repair the BIST paths with no margin where only electrical repair has seen them
# Repaired with the functional paths at the clock tree, their hold buffers crowded the top's FIFO pins (run 37);
# here only the few paths that still miss get buffers.
if {[info exists case_lift] && $case_lift eq "electrical"} {
  set lifted [lift_case_analysis]
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
  foreach pins $lifted {
    set_case_analysis 1 $pins
  }
}
buffer_bare_inputs $port_buffer
detailed_placement
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $build/9_route.drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer

estimate_parasitics -global_routing
report_stage 9_route
save_stage 9_route
