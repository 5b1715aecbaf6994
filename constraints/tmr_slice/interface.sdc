# Slice interface

set command_inputs [get_ports {ins_* can_* cfg_*}]
set time_inputs [get_ports {tick_count* tick_owed* vt_system*}]
set flow_inputs [get_ports {wake exp_credit}]
set test_inputs [get_ports {bist_en bist_start scan_en scan_in* test_mode}]
set inputs [concat $command_inputs $time_inputs $flow_inputs $test_inputs]
set outputs [all_outputs]

# Drive and load the ports like the top's registers and wires
# The slice's timing view is written with port_drivers at 0, since a driving cell would be counted into every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $inputs [get_ports {clk rst_n}]]
}
set_load 10 $outputs

# Count port budgets from the mean clock arrival inside the slice
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Give the top's side of every slice port 54% of the period
# Registers on both sides face each other across the band, so each side keeps about half of the cycle.
set budget [expr {0.54 * $clk_period}]

# Commands, time and flow control from the top
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# Responses, expiry candidates and status to the top
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Bound the asynchronous reset at the synchronizer's clear pins to the slice's share of one core period
# rst_n is asserted asynchronously and released through the slice's own two-flop synchronizer. Its other
# paths run through the synchronizer's test-mode bypass, which is off outside scan test, so they get no bound.
# The top's constraints give the reset 600 ps from its port to this pin, so the slice keeps the rest of the period.
set_max_delay 233 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports rst_n]

