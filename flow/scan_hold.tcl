source $::env(SCRIPTS_DIR)/load.tcl
source $::env(KEELSON_FLOW)/plan.tcl
load_mode 4_3_repair.odb scan_shift
estimate_parasitics -placement
set lines [slack_lines scan_shift_before]

# HOLD IN SCAN SHIFT
# The tester changes a scan input right after the clk edge at the pad, while the
# chain's first flop is clocked a whole tree later, so each scan input needs about the
# tree's insertion delay as a minimum delay. The links between flops of one chain on
# differently gated branches of a tree need some too. Only scan shift times these paths.
# Legalization after each repair can leave a few picoseconds of hold (r12: 4 ps at the
# fast corner after two rounds), so up to three rounds are run.
foreach round {1 2 3} {
  repair_timing_helper -hold
  source $::env(KEELSON_FLOW)/fence_buffers.tcl
  detailed_placement -max_displacement {2500 400}
  estimate_parasitics -placement
  set worst [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
  utl::info FLW 963 "Scan shift hold repair round $round: worst hold slack [format %.3f [expr {$worst * 1e9}]] ns."
  if {$worst >= 0} {
    break
  }
}
check_placement
connect_supplies
estimate_parasitics -placement
lappend lines {*}[slack_lines scan_shift_after]

set report [open $::env(KEELSON_REPORTS)/cts_repair.rpt a]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
