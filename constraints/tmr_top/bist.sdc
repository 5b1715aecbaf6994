# Top constraints, memory BIST

# Clocks
set clk_period 833
set time_clk_period 4000
set tck_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name time_clk -period $time_clk_period [get_ports time_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan and test off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Hold the top's BIST select register high, selecting the BIST port of the top's memory wrappers
# The TAP drives the select through a synchronizer, so case analysis goes on the register's inverted output.
set_case_analysis 0 [get_pins bist_en*/QN]

# Cut the scan chains' setup paths outside shift mode
# The chains carry data only while scan_en is high, and the shift mode times them at its 10 ns period; hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Derate cells and wires by 5% for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories by 10%, since their Liberty has one corner only
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Lane budgets
set lane_input_budget 375
set lane_output_budget 330

source constraints/tmr_top/crossings.sdc
source constraints/tmr_top/interface.sdc
