# One clk period bounds every crossing and every asynchronous pad input, from the
# launching register or the pad to the first synchronizer stage.
set crossing_limit 7.518

# ASYNCHRONOUS INPUTS
# The resets assert asynchronously and release through each tree's synchronizer, and
# the UART receivers and (outside scan shift) the GPIO inputs pass two-flop
# synchronizers in every copy. The zero input delays only give these pads a clock, so
# that their removal and hold checks exist to be cut below.
set_input_delay -clock clk 0.0 [get_ports {rst_n uart0_rx uart1_rx}]
set_input_delay -clock rclk 0.0 [get_ports ring_rst_n]
set_input_delay -clock tck 0.0 [get_ports trst_n]
set async_inputs [get_ports {rst_n ring_rst_n trst_n uart0_rx uart1_rx}]
if {$gpio_async} {
  set_input_delay -clock clk 0.0 [get_ports {gpio[*]}]
  set async_inputs [get_ports {rst_n ring_rst_n trst_n uart0_rx uart1_rx gpio[*]}]
}

# These pads change at any time, so their paths are bounded and not timed against a clock.
set_max_delay $crossing_limit -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# RING HANDSHAKE
# Capture and update requests enter tree S through two-flop synchronizers, and the
# snapshot and write fields they qualify stay still until the other side has
# acknowledged them, so only the delay of each crossing is bounded.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk]

# MBIST START AND STATUS
# The TAP's start request enters tree S through a synchronizer, and the status that
# the TAP captures is held still from the end of a run until the next start.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
