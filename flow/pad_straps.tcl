# VDD PAD STRAPS
# pdngen joins the ring only to pad pins on the pad's inner edge, which the VSS pads
# have and the VDD pads lack: their core-side vdd pin on TopMetal2 lies behind the vss
# rail. Each VDD pad therefore gets a TopMetal2 strap from that pin onto the outer
# (VDD) ring, which is TopMetal2 on the north and south sides; on the east and west
# sides the ring is TopMetal1, and the strap takes copies of the ring's own
# TopMetal1 to TopMetal2 via where it crosses.
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set tech [ord::get_db_tech]
set top2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]
set die [$block getDieArea]

# The VDD ring: its longest piece on each side of the core, and its TopMetal1 to
# TopMetal2 vias.
set ring {}
set ring_vias {}
foreach swire [$vdd getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia]} {
      set via [$wire getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
        lappend ring_vias [list $via [$wire getDX] [$wire getDY] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
      continue
    }
    set side ""
    if {[$wire yMax] <= [$core yMin]} { set side south }
    if {[$wire yMin] >= [$core yMax]} { set side north }
    if {[$wire xMax] <= [$core xMin]} { set side west }
    if {[$wire xMin] >= [$core xMax]} { set side east }
    if {$side eq ""} {
      continue
    }
    set length [expr {max([$wire getDX], [$wire getDY])}]
    if {![dict exists $ring $side] || $length > [lindex [dict get $ring $side] 0]} {
      dict set ring $side [list $length [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
foreach side {south north west east} {
  if {![dict exists $ring $side]} {
    error "found no VDD ring on the $side side"
  }
}
# The strap's vias are those where a core stripe or a pad joint crosses the east or
# west ring, as wide as the ring. The corner's wider via stuck out of the ring and
# overlapped the stripes' vias (TV2.a, TV2.b and TM2.b on a test stream), and a single
# via height left the east strap of t22 with no via of its own, so the tallest via
# that fits goes first and shorter ones fill the rest of each free stretch.
set ring_width [expr {[lindex [dict get $ring east] 3] - [lindex [dict get $ring east] 1]}]
set strap_vias {}
foreach entry $ring_vias {
  lassign $entry via dx dy
  if {$dx == $ring_width && [lsearch -exact -index 0 $strap_vias $via] < 0} {
    lappend strap_vias [list $via $dy]
  }
}
if {![llength $strap_vias]} {
  error "found no TopMetal1 to TopMetal2 via as wide as the VDD ring"
}
set strap_vias [lsort -integer -decreasing -index 1 $strap_vias]
set ring_via_boxes [lmap entry $ring_vias {lrange $entry 3 6}]
set via_gap [ord::microns_to_dbu 1.1]

# VSS shapes on TopMetal2 that a strap must keep clear of, 3 um apart.
set vss_boxes {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
      lappend vss_boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
set clearance [ord::microns_to_dbu 3.0]

# The parts of [low, high] along one axis left free by the boxes, widened by the
# clearance, that overlap the strap's extent on the other axis.
proc free_spans {low high across_low across_high vertical boxes clearance} {
  set spans [list [list $low $high]]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$vertical} {
      lassign [list $y1 $y2 $x1 $x2] b1 b2 a1 a2
    } else {
      lassign [list $x1 $x2 $y1 $y2] b1 b2 a1 a2
    }
    if {$a2 + $clearance <= $across_low || $a1 - $clearance >= $across_high} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span s1 s2
      if {$b2 + $clearance <= $s1 || $b1 - $clearance >= $s2} {
        lappend cut $span
        continue
      }
      if {$b1 - $clearance > $s1} { lappend cut [list $s1 [expr {$b1 - $clearance}]] }
      if {$b2 + $clearance < $s2} { lappend cut [list [expr {$b2 + $clearance}] $s2] }
    }
    set spans $cut
  }
  return $spans
}

set straps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} {
    continue
  }
  set pad [$inst getBBox]
  set side [expr {[$pad yMax] <= [$core yMin] ? "south" : [$pad yMin] >= [$core yMax] ? "north" :
                  [$pad xMax] <= [$core xMin] ? "west" : "east"}]
  # The pin's TopMetal2 shape nearest the core.
  set pin ""
  foreach geometry [[$inst findITerm vdd] getGeometries] {
    lassign $geometry layer box
    if {[$layer getName] ne "TopMetal2"} {
      continue
    }
    set depth [expr {$side eq "south" ? [$box yMax] : $side eq "north" ? -[$box yMin] :
                     $side eq "west" ? [$box xMax] : -[$box xMin]}]
    if {$pin eq "" || $depth > [lindex $pin 0]} {
      set pin [list $depth [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$pin eq ""} {
    error "[$inst getName] has no vdd pin on TopMetal2"
  }
  lassign $pin depth px1 py1 px2 py2
  lassign [dict get $ring $side] length rx1 ry1 rx2 ry2
  set swire [odb::dbSWire_create $vdd ROUTED]
  set vias 0
  switch $side {
    south { set spans [free_spans $px1 $px2 $py1 $ry2 0 $vss_boxes $clearance] }
    north { set spans [free_spans $px1 $px2 $ry1 $py2 0 $vss_boxes $clearance] }
    west  { set spans [free_spans $py1 $py2 $px1 $rx2 1 $vss_boxes $clearance] }
    east  { set spans [free_spans $py1 $py2 $rx1 $px2 1 $vss_boxes $clearance] }
  }
  foreach span $spans {
    lassign $span low high
    switch $side {
      south { odb::dbSBox_create $swire $top2 $low $py1 $high $ry2 STRIPE }
      north { odb::dbSBox_create $swire $top2 $low $ry1 $high $py2 STRIPE }
      west  { odb::dbSBox_create $swire $top2 $px1 $low $rx2 $high STRIPE }
      east  { odb::dbSBox_create $swire $top2 $rx1 $low $px2 $high STRIPE }
    }
    if {$side in {west east}} {
      set x [expr {($rx1 + $rx2) / 2}]
      foreach stretch [free_spans $low $high $rx1 $rx2 1 $ring_via_boxes $via_gap] {
        lassign $stretch y end
        foreach entry $strap_vias {
          lassign $entry via dy
          while {$y + $dy <= $end} {
            odb::dbSBox_create $swire $via $x [expr {$y + $dy / 2}] STRIPE
            incr vias
            set y [expr {$y + $dy + $via_gap}]
          }
        }
      }
    }
  }
  if {![llength $spans]} {
    error "no room for a strap from [$inst getName] to the ring"
  }
  if {$side in {west east} && !$vias} {
    error "the strap of [$inst getName] has no via onto the $side ring"
  }
  incr straps
}
utl::info FLW 904 "Joined $straps VDD pads to the core ring."

source $::env(KEELSON_FLOW)/supply_check.tcl
