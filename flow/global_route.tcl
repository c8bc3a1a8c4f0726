source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(KEELSON_FLOW)/route_setup.tcl

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL ROUTE
# The stock step routes the design once more, incrementally and without leave to end
# congested, after its power recovery; with overflow left for the detailed router that
# stopped the step (GRT-0116, r07a) after its 40 minutes of routing.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

# ANTENNAS
# The ratios are repaired with a margin of 30%, for the detailed router's longer wires,
# so that fewer nets are left to the repair after detailed routing, whose every round
# reroutes in detail. Diodes may not join a net marked do-not-touch (ODB-0373 on
# rst_n_core in r10), so the marks are lifted for the repair and set again after it.
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin 30
foreach net $held_nets {
  $net setDoNotTouch 1
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
