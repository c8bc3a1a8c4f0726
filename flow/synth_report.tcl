source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source $::env(KEELSON_FLOW)/preserve.tcl
source $::env(KEELSON_FLOW)/plan.tcl

set report_file $::env(KEELSON_REPORT)
file delete -force $report_file
set block [ord::get_db_block]
set copies {u_copy_a u_copy_b u_copy_c}

proc is_flop {master} {
  return [string match sg13g2_*df* [$master getName]]
}

# CELLS AND AREA
# The ABC buffers go before the floorplan is sized, as the flow removes them too.
set cells_with_buffers [llength [$block getInsts]]
remove_buffers

set cells 0
set cell_area 0.0
set flops 0
set flop_area 0.0
set macro_area 0.0
set macros 0
set pads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isPad]} {
    incr pads
  } elseif {[$master isCore]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[is_flop $master]} {
      incr flops
      set flop_area [expr {$flop_area + $area}]
    }
  }
}

# Every flop of the clk domain becomes sg13g2_sdfrbpq_1 before the grid is built
# (flow/scan_replace.tcl), so the floorplan is sized for the scan netlist.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set plain_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set scan_increase [expr {([$scan_master getWidth] - [$plain_master getWidth]) * [$scan_master getHeight] / 1e6}]
source $::env(KEELSON_FLOW)/scan_replace.tcl
set scan_flops [llength [scan_candidates $block]]
set scan_cell_area [expr {$cell_area + $scan_flops * $scan_increase}]

# FLOPS PER COPY
foreach copy $copies {
  set copy_flops($copy) 0
}
foreach inst [$block getInsts] {
  if {![is_flop [$inst getMaster]]} {
    continue
  }
  foreach copy $copies {
    if {[string match $copy/* [plain_name $inst]]} {
      incr copy_flops($copy)
    }
  }
}

# VOTERS PER COPY
# The netlist keeps keelson_copy and keelson_voter as modules: count the voters
# under each copy instance, through every level of the hierarchy.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set module ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^module\s+([^\s(]+)} $line -> name]} {
    set module [string trimleft $name \\]
    set children($module) {}
  } elseif {$module ne "" && [regexp {^\s+(\\?\S+)\s+(\\?\S+)\s+\($} $line -> type instance]} {
    lappend children($module) [list [string trimleft $type \\] [string trimleft $instance \\]]
  }
}
close $netlist

proc count_voters {module} {
  global children
  set count 0
  foreach child [expr {[info exists children($module)] ? $children($module) : {}}] {
    lassign $child type instance
    if {[regexp {keelson_voter} $type]} {
      incr count
    } else {
      incr count [count_voters $type]
    }
  }
  return $count
}

set top_copies {}
foreach child $children(keelson) {
  lassign $child type instance
  if {[regexp {keelson_copy} $type]} {
    set copy_voters($instance) [count_voters $type]
    lappend top_copies $instance
  }
}

# REPORT
set failures {}
if {[lsort $top_copies] ne $copies} {
  lappend failures "the netlist has copy instances {$top_copies}, not {$copies}"
}
foreach copy $copies {
  if {$copy_flops($copy) == 0} {
    lappend failures "$copy has no flops"
  }
  if {![info exists copy_voters($copy)] || $copy_voters($copy) == 0} {
    lappend failures "$copy has no keelson_voter instance"
  }
}
if {$copy_flops(u_copy_a) != $copy_flops(u_copy_b) || $copy_flops(u_copy_a) != $copy_flops(u_copy_c)} {
  lappend failures "the copies differ in flop count"
}

set report [open $report_file w]
puts $report "cells_with_abc_buffers = $cells_with_buffers"
puts $report "cells = $cells"
puts $report "cell_area_um2 = [format %.1f $cell_area]"
puts $report "flops = $flops"
puts $report "flop_area_um2 = [format %.1f $flop_area]"
puts $report "scan_flops = $scan_flops"
puts $report "scan_area_increase_um2 = [format %.1f [expr {$scan_flops * $scan_increase}]]"
puts $report "scan_cell_area_um2 = [format %.1f $scan_cell_area]"
puts $report "macros = $macros"
puts $report "sram_height_um = [format %.2f [lindex [plan_sram_size] 1]]"
puts $report "macro_area_um2 = [format %.1f $macro_area]"
puts $report "pads = $pads"
foreach copy $copies {
  puts $report "flops_$copy = $copy_flops($copy)"
  puts $report "voters_$copy = [expr {[info exists copy_voters($copy)] ? $copy_voters($copy) : 0}]"
}
foreach failure $failures {
  puts $report "error: $failure"
}
puts $report "result: [expr {[llength $failures] ? "fail" : "pass"}]"
close $report
puts [exec cat $report_file]
