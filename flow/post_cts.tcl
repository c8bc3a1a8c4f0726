# PORT BUDGETS ON THE BUILT TREE
# With the tree built the clocks are propagated and the copy offsets come from the
# delay lines, so the ideal latencies go and the constraints are read again before
# timing repair.
unset_clock_latency [get_pins u_clocks/u_gate_*/GCLK]
set ::clock_tree_built 1
read_sdc $::env(KEELSON_SDC)
estimate_parasitics -placement
repair_timing_helper
source $::env(KEELSON_FLOW)/fence_buffers.tcl
detailed_placement
