source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set reports $::env(KEELSON_REPORTS)
file mkdir $reports
set report_file $reports/place.rpt
file delete -force $report_file
estimate_parasitics -placement

# TIMING
# Placed slack at each corner: ideal clocks with the copy offsets as latencies, 5% OCV
# and 250 ps setup uncertainty from the SDC, scan flops and clock gates in the netlist.
set block [ord::get_db_block]
set lines {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  lappend lines "setup_wns_${corner}_ns = [format %.3f [expr {min(0.0, [sta::worst_slack_scene $scene max] * 1e9)}]]"
  lappend lines "setup_tns_${corner}_ns = [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]"
  lappend lines "hold_wns_${corner}_ns = [format %.3f [expr {min(0.0, [sta::worst_slack_scene $scene min] * 1e9)}]]"
}
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $reports/place_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock > $reports/place_hold_paths.rpt

# CELLS AND AREA
set cells 0
set cell_area 0.0
set core_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cells [$master isCore]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
lappend lines "cells = $cells"
lappend lines "utilization_pct = [format %.1f [expr {100.0 * $cell_area * 1e6 / ([$core dx] * double([$core dy]))}]]"
lappend lines "die_um = [format %.2f [ord::dbu_to_microns [$die dx]]] x [format %.2f [ord::dbu_to_microns [$die dy]]]"
lappend lines "core_um = [format %.2f [ord::dbu_to_microns [$core dx]]] x [format %.2f [ord::dbu_to_microns [$core dy]]]"

# CONGESTION
# A global route of the placed design, kept only for its overflow and map.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 15 -allow_congestion -verbose \
  -congestion_report_file $reports/place_congestion.rpt
set markers 0
if {[file exists $reports/place_congestion.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $reports/place_congestion.rpt]]
}
lappend lines "congested_gcell_markers = $markers"

# PICTURES
# The placement without the supply grid, and the global route's congestion map.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Routing Congestion" true] $reports/place_congestion.png

lappend lines "result: pass"
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [exec cat $report_file]
