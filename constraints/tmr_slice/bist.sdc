# Slice constraints, memory BIST

# Core clock at full speed
set clk_period 833
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Hold the BIST select register high, selecting the BIST port of every memory wrapper
# Case analysis on the bist_en port stops at the register that captures it, so it goes on that register's inverted output.
set_case_analysis 0 [get_pins u_ctrl.bist_select*/QN]

# Cut the scan chains' setup paths outside shift mode
# The RTL reads no scan_in; the flow joins each scan_in only to its chain's first SI pin and each scan_out only to its
# chain's last flop. With scan_en held low no SI is selected, and nothing samples scan_out outside shift, which the
# shift mode times at its 10 ns period. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Derate cells and wires by 5% for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories by 10%, since their Liberty has one corner only
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

source constraints/tmr_slice/interface.sdc
