# Writes the supply feed points at the core supply pads, as lines for power.sources:
# the centre of each TopMetal2 piece that joins a VDD or VSS pad to the core ring.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set feeds {VDD {} VSS {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set net_name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set pad [$inst getBBox]
  set found 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set x1 [expr {max([$wire xMin], [$pad xMin])}]
      set x2 [expr {min([$wire xMax], [$pad xMax])}]
      set y1 [expr {max([$wire yMin], [$pad yMin])}]
      set y2 [expr {min([$wire yMax], [$pad yMax])}]
      if {$x1 < $x2 && $y1 < $y2} {
        dict lappend feeds $net_name [format {["TopMetal2", %.2f, %.2f]} \
          [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]] [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]]
        incr found
      }
    }
  }
  if {!$found} {
    error "[$inst getName] is not joined to the core grid on TopMetal2"
  }
}

set report [open $::env(KEELSON_REPORT) w]
dict for {net points} $feeds {
  puts $report "sources.$net = \[[join $points {, }]\]"
}
close $report
puts [exec cat $::env(KEELSON_REPORT)]
