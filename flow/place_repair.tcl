source $::env(KEELSON_FLOW)/plan.tcl

# REBUFFER CHAINS
# Repair strings dozens of rebuffer cells in series on a few nets, each with a single
# load, and legalization then spreads them out (1.5 ns on the worst path; t36's second
# repair left 44 buf_1 in series, -3.08 ns). Every rebuffer cell driven by another one
# that has no other load is removed. An empty or unmatched list would make
# remove_buffers strip every buffer, so the list is checked.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [lindex [split [plain_name $inst] /] end]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match rebuffer* [lindex [split [plain_name [$other getInst]] /] end]]} {
          lappend chained [plain_name $inst]
        }
      }
    }
  }
  if {[llength $chained] && [llength [get_cells $chained]] == [llength $chained]} {
    remove_buffers {*}$chained
  } elseif {[llength $chained]} {
    error "rebuffer chains: [llength $chained] cells, [llength [get_cells $chained]] found"
  }
  utl::info FLW 905 "Removed [llength $chained] chained rebuffer cells."
}

# LEGALIZATION
# New cells join the fence they stand in before they are legalized.
proc legalize_repair {} {
  source $::env(KEELSON_FLOW)/fence_buffers.tcl
  detailed_placement
  check_placement
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}

# The repair is left out where only the placed design's checks matter (CI), since it
# takes longer than the rest of placement.
if {$::env(PLACE_TIMING_REPAIR)} {
  # SETUP REPAIR
  # Placement repairs only slew, capacitance and fanout, which leaves weak drivers on
  # long wires. The passes are capped to keep the stage under half an hour while the
  # design is still far from its clock; the worst paths gain most in the first ones.
  repair_timing -setup -max_passes 1000 -verbose
  remove_rebuffer_chains
  legalize_repair

  # SECOND REPAIR
  # Removing the chains and legalizing cost t32 0.33 ns of WNS and 150 ns of TNS (-1.80
  # ns when repair ended, -2.13 ns legalized): drivers that lost their buffers, such as
  # a nand3_1 on a 0.07 pF wire from the memory controller to the core, stay weak. A
  # second repair on the legal placement sizes and buffers them again, its chains are
  # removed as the first repair's, and its few new cells are legalized with small moves.
  repair_timing -setup -max_passes 1000 -verbose
  remove_rebuffer_chains
  legalize_repair

  # THIRD REPAIR
  # Legalizing after the second repair still cost t42 0.23 ns of WNS (-1.10 ns when repair
  # ended, -1.33 ns legalized). A last round only resizes, adds no cell, and is legalized
  # with the small moves that wider cells need. Its legalization in turn moved cells up to
  # 70 um out of crowded band edges and cost WNS in four runs of five (t57 to t61: -0.81
  # to -1.03 ns in t58), while TNS fell. The round is therefore undone when it leaves WNS
  # worse: every cell gets back its master, place, orientation and fence group.
  set kept [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set kept [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] [$inst getGroup]]
  }
  set before_wns [sta::worst_slack -max]
  set before_tns [sta::total_negative_slack -max]
  repair_timing -setup -max_passes 1000 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap -verbose
  legalize_repair
  set after_wns [sta::worst_slack -max]
  if {$after_wns < $before_wns} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![dict exists $kept [$inst getName]]} {
        error "third repair added [$inst getName]"
      }
      lassign [dict get $kept [$inst getName]] master x y orient group
      if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
      }
      if {[$inst getGroup] ne $group} {
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] removeInst $inst
        }
        if {$group ne "NULL"} {
          $group addInst $inst
        }
      }
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    check_placement
    estimate_parasitics -placement
    utl::info FLW 906 [format "Third repair undone: WNS %.3f ns against %.3f ns before it (TNS %.1f ns)." \
      $after_wns $before_wns $before_tns]
    report_worst_slack -max
    report_tns
  } else {
    utl::info FLW 906 [format "Third repair kept: WNS %.3f ns against %.3f ns before it." $after_wns $before_wns]
  }
}

source $::env(KEELSON_FLOW)/place_check.tcl
