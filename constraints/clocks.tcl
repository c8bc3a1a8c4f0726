# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name rclk -period 40.0 [get_ports rclk]
create_clock -name tck -period 100.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Cells that come with a typical view only are derated by 10% instead.
# Every cell in use (kit cells, I/O pads and the SRAM macros) has slow and fast views.
set typical_only_cells {}
foreach cell $typical_only_cells {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$cell]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$cell]
}

# COPY TREES
# Before the tree is built the clocks are ideal, and the delay lines ahead of copy
# gates B and C count for nothing. The copies' offsets are set as latencies on the
# copy gate outputs instead, so that placement already sees the 0.5 ns and 1.0 ns
# that a late copy loses on every path into an earlier one.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency 0.0 [get_pins u_clocks/u_gate_a/GCLK]
  set_clock_latency 0.5 [get_pins u_clocks/u_gate_b/GCLK]
  set_clock_latency 1.0 [get_pins u_clocks/u_gate_c/GCLK]
}
