# Clock tree stage

set flow_corners {SS FF}
source flow/common.tcl
source flow/$design/setup.tcl
open_stage 7_detail_place

source flow/$design/clock.tcl

# Time with the built tree; port budgets now count from the mean register arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# Repair slew and load that the tree and its moves left, then setup, then hold at both corners
repair_design_free
repair_timing -setup -setup_margin $setup_margin
source flow/$design/eco.tcl
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_clock_tree
save_stage 8_clock_tree
