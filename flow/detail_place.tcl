# Detailed placement stage

source flow/common.tcl
source flow/$design/setup.tcl
open_stage 6_repair

detailed_placement
optimize_mirroring

# Legalizing moves cells off the places that setup repair assumed, and in the runs so far
# it cost the worst path up to 46 ps. Repair setup once more on the legal placement and
# legalize the cells that this repair changed.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 7_detail_place
save_stage 7_detail_place
write_def $build/placed.def

# Estimate routing congestion on the saved placement
set_routing_layers -signal $min_layer-$max_layer
global_route -allow_congestion -verbose -congestion_report_file $build/7_detail_place.congestion.rpt
