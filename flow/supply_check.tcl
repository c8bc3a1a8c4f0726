source $::env(KEELSON_FLOW)/plan.tcl
source $::env(KEELSON_FLOW)/checks.tcl

# SUPPLY CHECKS
connect_supplies
report_faults "supply pins" [supply_faults]
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# SUPPLY SHORTS
# Both nets' shapes on the top metals outside the core, the vias' metal included. The
# grid checks above take each net alone and DRC merges the two nets' metal, so neither
# saw the east VDD strap via of r10 that overlapped the VSS ring by 1 um.
proc top_metal_boxes {net} {
  set core [[ord::get_db_block] getCoreArea]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire xMin] >= [$core xMin] && [$wire xMax] <= [$core xMax] &&
          [$wire yMin] >= [$core yMin] && [$wire yMax] <= [$core yMax]} {
        continue
      }
      if {![$wire isVia]} {
        lappend boxes [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      lassign [$wire getViaXY] x y
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return [lsearch -all -inline -regexp $boxes {^TopMetal[12] }]
}

set block [ord::get_db_block]
set vss_shapes [top_metal_boxes [$block findNet VSS]]
set shorts {}
foreach box [top_metal_boxes [$block findNet VDD]] {
  lassign $box layer x1 y1 x2 y2
  foreach other $vss_shapes {
    lassign $other other_layer u1 v1 u2 v2
    if {$layer eq $other_layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
      lappend shorts [format "VDD and VSS touch on %s at (%.2f %.2f) to (%.2f %.2f) um" $layer \
        [ord::dbu_to_microns [expr {max($x1, $u1)}]] [ord::dbu_to_microns [expr {max($y1, $v1)}]] \
        [ord::dbu_to_microns [expr {min($x2, $u2)}]] [ord::dbu_to_microns [expr {min($y2, $v2)}]]]
    }
  }
}
report_faults "supply shorts" $shorts
