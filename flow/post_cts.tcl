source $::env(SCRIPTS_DIR)/load.tcl
source $::env(KEELSON_FLOW)/plan.tcl
load_design 4_2_trim.odb 4_cts.sdc

# PORT BUDGETS ON THE BUILT TREE
# With the tree built the clocks are propagated and the copy offsets come from the
# delay lines, so the ideal latencies go and the constraints are read again before
# timing repair.
unset_clock_latency [get_pins u_clocks/u_gate_*/GCLK]
set ::clock_tree_built 1
read_sdc $::env(KEELSON_SDC)
estimate_parasitics -placement

set lines [slack_lines before]

# SETUP REPAIR
# The design still misses its clock by several ns while the RTL is being cut, and
# repair of every failing endpoint ran for over a quarter of an hour with little gain
# (the iteration cap did not bound the TNS phase), so only the worst paths are repaired.
repair_timing_helper -setup -repair_tns 0 -max_iterations $::env(POST_CTS_SETUP_ITERATIONS)

# REBUFFER CHAINS
# Setup repair strung 49 single-strength buffers in series on one path of t23, which
# then read -3.93 ns against -2.35 ns for the rest. Every repair buffer that drives or
# is driven by another alone is taken out, and the worst paths are repaired once more.
# The removal is given the cells themselves, since remove_buffers with an empty list
# strips every buffer of the design, the clock tree too.
proc chained_rebuffers {} {
  set cells {}
  foreach cell [get_cells -quiet -hierarchical *rebuffer*] {
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
      lappend cells [get_full_name $cell] [string map {\\ {}} [[lindex $loads 0] getName]]
    }
  }
  return [get_cells -quiet [lsort -unique $cells]]
}

foreach pass {1 2} {
  set chained [chained_rebuffers]
  utl::info FLW 948 "[llength $chained] chained repair buffers taken out, pass $pass."
  if {![llength $chained]} {
    break
  }
  rsz::remove_buffers_cmd $chained
  estimate_parasitics -placement
  repair_timing_helper -setup -repair_tns 0 -max_iterations [expr {$::env(POST_CTS_SETUP_ITERATIONS) / 3}]
}

# HOLD REPAIR
# The early-to-late paths from copy A into B and C need the offset as a minimum
# delay, so most hold buffers land on cross-voted bits of B and C. Hold buffers may use
# the glitch filters' delay cell, whose simulation delay only makes data later; without
# it repair inserted 8,858 buffers and legalization found no room (r08, DPL-0017).
repair_timing_helper -hold

# LEGALIZATION
# The bands are full in their middles and free at their ends, and with the stock
# reach (500 sites, 100 rows) legalization found no place for r08's hold buffers
# (DPL-0017). A longer reach lets them go to the nearest free sites of their band.
source $::env(KEELSON_FLOW)/fence_buffers.tcl
detailed_placement -max_displacement {2500 400}

# HOLD AFTER LEGALIZATION
# Legalizing r10's 2,592 hold buffers moved cells by up to 340 um and left hold misses
# of 0.51 ns at the slow corner, so hold is repaired once more on the legal placement.
repair_timing_helper -hold
source $::env(KEELSON_FLOW)/fence_buffers.tcl
detailed_placement -max_displacement {2500 400}
check_placement

# SUPPLIES
# Repair's cells join no supply net by themselves: r10's 2,592 hold buffers left 5,200
# supply pins unconnected (the IR map's check).
connect_supplies
estimate_parasitics -placement
lappend lines {*}[slack_lines after]

set report [open $::env(KEELSON_REPORTS)/cts_repair.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

orfs_write_db $::env(RESULTS_DIR)/4_3_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
