# Top interface

# Drive and load the ports like the host and transport engines
set clock_ports [get_ports {clk time_clk tck}]
set async_ports [get_ports {rst_n time_rst_n trst_n}]
set command_inputs [get_ports {cmd0_valid cmd0_data* cmd1_valid cmd1_data* ack0_ready ack1_ready exp0_ready exp1_ready}]
set lane_outputs [get_ports {cmd0_ready cmd1_ready ack0_valid ack0_data* ack1_valid ack1_data* exp0_valid exp0_data* exp1_valid exp1_data*}]

# Chain 15 holds the time_clk flops, so its scan ports are timed on time_clk
set scan_inputs [get_ports {scan_en test_mode}]
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set time_scan_input [get_ports {scan_in[15]}]
set time_scan_output [get_ports {scan_out[15]}]
set time_inputs [get_ports time_gray*]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports tdo]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $clock_ports $async_ports $command_inputs $scan_inputs $time_scan_input $time_inputs $tap_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set time_outside [at_mean_arrival time_clk]
set tap_outside [at_mean_arrival tck]

# Command, acknowledge and expiry lanes
set_input_delay {*}$core_outside -max $lane_input_budget $command_inputs
set_input_delay {*}$core_outside -min 0 $command_inputs
set_output_delay {*}$core_outside -max $lane_output_budget $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# Scan and test control
set_input_delay {*}$core_outside -max [expr {0.4 * $clk_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $clk_period}] $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# NIC time, captured on time_clk, and the time_clk scan chain
set_input_delay {*}$time_outside -max [expr {0.4 * $time_clk_period}] [concat $time_inputs $time_scan_input]
set_input_delay {*}$time_outside -min 0 [concat $time_inputs $time_scan_input]
set_output_delay {*}$time_outside -max [expr {0.4 * $time_clk_period}] $time_scan_output
set_output_delay {*}$time_outside -min 0 $time_scan_output

# Test access port
set_input_delay {*}$tap_outside -max [expr {0.4 * $tck_period}] $tap_inputs
set_input_delay {*}$tap_outside -min 0 $tap_inputs
set_output_delay {*}$tap_outside -max [expr {0.4 * $tck_period}] $tap_outputs
set_output_delay {*}$tap_outside -min 0 $tap_outputs

# Bound the asynchronous resets to one core period at the synchronizers' clear pins and the slices' reset pins
# Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. Their
# other paths run through the synchronizers' test-mode bypass, which is off outside scan test, so they get no bound.
set_max_delay 833 -ignore_clock_latency -from $async_ports -to [all_registers -async_pins]

# Of that period the core reset gets 600 ps to the slices' pins, and each slice keeps 233 ps from its pin to its
# synchronizer (its own constraints); the flat timing of run 33 saw 927 ps from the port to the far slices' synchronizers.
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_slice*/rst_n]

# The core reset also takes the six lane handshakes low through the lane reset synchronizers' clear, so that no
# transfer completes while it is asserted. That path gets one core period, of which the ports' output delay takes
# the lanes' budget, so the host sees the handshakes low at every edge a period or more after the assertion.
set lane_handshakes [get_ports {cmd0_ready cmd1_ready ack0_valid ack1_valid exp0_valid exp1_valid}]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n] -to $lane_handshakes
set_false_path -hold -from $async_ports

# Give the core reset an edge of its clock, so that each slice's reset pin is a constrained endpoint
# The slice's timing view checks only the release of rst_n against clk; from an unclocked port the timer
# counted the four pins as unconstrained. The bound above still governs every path from the port.
set_input_delay 0 -clock clk [get_ports rst_n]

