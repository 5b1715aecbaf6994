# Clock domain crossings

# Bound NIC time and the time reset from time_clk into clk to one core period
# Both cross through two-flop synchronizers; the bound keeps the skew between Gray bits within one core period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks time_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks time_clk] -to [get_clocks clk]

# Bound the TAP's BIST control into clk and the BIST status back into tck to one core period
# Both directions cross through two-flop synchronizers and hold their values for many cycles. Each done bit of
# the status rises two core periods after its fail bit settles, so this bound keeps fail ahead of done at the TAP.
set_max_delay 833 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
