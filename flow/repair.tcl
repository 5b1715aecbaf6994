# Repair stage

source flow/common.tcl
source flow/$design/setup.tcl
open_stage 5_global_place

# Buffer every switching port, then repair slew, load and fanout
# Nets of ports under case analysis (scan_en, test_mode) are buffered too, or each keeps its thousands of loads.
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design_free -case_ports

# Repair setup against the ideal clock
repair_timing -setup -setup_margin $setup_margin

estimate_parasitics -placement
report_stage 6_repair
save_stage 6_repair
