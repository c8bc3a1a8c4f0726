# Shared checks of the flow's hooks. Each returns a list of faults.

proc supply_faults {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
  return $faults
}

proc macro_faults {} {
  set faults {}
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other x1 y1 x2 y2} $boxes {
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {![llength $boxes]} {
    lappend faults "the design has no macro"
  }
  return $faults
}

# Endpoints that no clock or exception constrains, from the timer's own check. Scan
# inputs that nothing drives yet wait for stitching and are left out.
proc unconstrained_faults {} {
  set unstitched {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        dict set unstitched [string map {\\ {}} [$inst getName]]/$pin 1
      }
    }
  }
  set faults {}
  foreach finding [sta::check_timing_cmd 0 0 0 1 1 0 0] {
    foreach name [lrange $finding 1 end] {
      if {![dict exists $unstitched $name]} {
        lappend faults "[lindex $finding 0]: $name"
      }
    }
  }
  return $faults
}

proc report_faults {what faults} {
  foreach fault [lrange $faults 0 19] {
    utl::warn FLW 910 "$what: $fault"
  }
  if {[llength $faults]} {
    utl::error FLW 911 "$what: [llength $faults] faults"
  }
}
