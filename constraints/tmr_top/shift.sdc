# Top constraints, scan shift

# Clocks
set clk_period 10000
set time_clk_period 10000
set tck_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name time_clk -period $time_clk_period [get_ports time_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the chains in shift with the clock gates open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold the resets released while the chains shift
set_case_analysis 1 [get_ports {rst_n time_rst_n trst_n}]

# Derate cells and wires by 5% for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories by 10%, since their Liberty has one corner only
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Lanes get 40% of the shift period, like every other port
set lane_input_budget [expr {0.4 * $clk_period}]
set lane_output_budget [expr {0.4 * $clk_period}]

source constraints/tmr_top/crossings.sdc
source constraints/tmr_top/interface.sdc
