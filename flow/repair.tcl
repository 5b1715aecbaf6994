# Repair stage

source flow/common.tcl
source flow/$design/setup.tcl
open_stage 5_global_place

# Buffer every switching port, then repair slew, load and fanout
# The test ports are freed of case analysis first, or port buffering and repair leave them with thousands of loads.
set test_ports [get_ports $case_ports]
unset_case_analysis $test_ports
buffer_ports -buffer_cell $port_buffer
set_case_analysis 0 $test_ports
buffer_bare_inputs $port_buffer
estimate_parasitics -placement
repair_design_free

# Repair setup against the ideal clock
repair_timing -setup -setup_margin $setup_margin

estimate_parasitics -placement
report_stage 6_repair
save_stage 6_repair
