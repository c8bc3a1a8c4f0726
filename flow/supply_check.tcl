source $::env(KEELSON_FLOW)/plan.tcl
source $::env(KEELSON_FLOW)/checks.tcl

# SUPPLY CHECKS
connect_supplies
report_faults "supply pins" [supply_faults]
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
