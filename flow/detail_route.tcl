source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(KEELSON_FLOW)/route_nets.tcl
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# The rows are full of decap and fill cells, and the detailed placer that places the
# diodes moves none of them (DPL-0036). A round therefore takes them out, repairs, and
# puts back every one whose sites are still free, where the wires already keep their
# spacing. Plain fill cells close the gaps beside the diodes, since decap cells placed
# among routed wires break spacing to them. They are placed here because the filler
# placer, which the repair has already run, does not see the cells put back; the
# sites that a moved cell leaves are filled in the fill stage.
proc repair_in_full_rows {round} {
  set block [ord::get_db_block]
  set fillers {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
    } else {
      dict set cells [$inst getName] [$inst getLocation]
    }
  }
  remove_fillers
  set diodes [repair_antennas]

  set taken {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [$inst getLocation]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  set gaps {}
  foreach filler $fillers {
    lassign $filler name master orient x y
    set right [expr {$x + [$master getWidth]}]
    set overlaps {}
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span left end
        if {$left < $right && $end > $x} {
          lappend overlaps $span
        }
      }
    }
    if {![llength $overlaps]} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
      continue
    }
    set free $x
    foreach span [lsort -integer -index 0 $overlaps] {
      lassign $span left end
      if {$left > $free} {
        lappend gaps [list $free [expr {min($left, $right)}] $y $orient]
      }
      set free [expr {max($free, $end)}]
    }
    if {$free < $right} {
      lappend gaps [list $free $right $y $orient]
    }
  }

  set fill_2 [[ord::get_db] findMaster sg13g2_fill_2]
  set fill_1 [[ord::get_db] findMaster sg13g2_fill_1]
  set fills 0
  foreach gap $gaps {
    lassign $gap x end y orient
    while {$x < $end} {
      set master [expr {$end - $x >= [$fill_2 getWidth] ? $fill_2 : $fill_1}]
      set inst [odb::dbInst_create $block $master ANTENNA_FILL_${round}_$fills]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      incr fills
    }
  }
  check_placement
  connect_supplies
  utl::info FLW 953 "$diodes diodes; $restored of [llength $fillers] decap and fill cells back in place, $fills fill cells beside the diodes."
}

set rounds 0
while {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {
  repair_in_full_rows $rounds
  detailed_route {*}$route_args
  incr rounds
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
