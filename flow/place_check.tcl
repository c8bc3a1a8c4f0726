source $::env(KEELSON_FLOW)/plan.tcl
source $::env(KEELSON_FLOW)/checks.tcl

# PLACEMENT CHECKS
# New buffers join the supplies, then the placed design must have every supply pin
# connected, legal macros and no unconstrained endpoint.
connect_supplies
report_faults "supply pins" [supply_faults]
report_faults "macros" [macro_faults]
report_faults "unconstrained" [unconstrained_faults]
foreach net {VDD VSS} {
  check_power_grid -net $net
}
