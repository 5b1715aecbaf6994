# Global placement stage

source flow/common.tcl
source flow/$design/setup.tcl
open_stage 4_scan

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the scan chains by location, one clock to a chain
source flow/scan_chains.tcl
foreach entry $scan_chains {
  lassign $entry clock indexes
  stitch_chains [serpentine [scan_flops $clock] $scan_band] $indexes
}
if {[info exists scan_blocks]} {
  chain_through_blocks $scan_blocks $scan_block_chains
}

estimate_parasitics -placement
report_stage 5_global_place
save_stage 5_global_place
