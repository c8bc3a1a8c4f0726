source $::env(KEELSON_FLOW)/plan.tcl

# CLOCK CELLS
# The four roots stand in the strip below the IMEM block's central gap, which carries
# the clk trunk down from the pad, with the delay lines of B and C beside them. Each
# copy gate stands in the strip nearest the middle of its copy's two bands.
proc free_rows {y1 y2} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [ord::microns_to_dbu $y1] && [$box yMax] <= [ord::microns_to_dbu $y2]} {
      lappend rows $row
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
}

proc place_on_row {inst row x} {
  set box [$row getBBox]
  set width [[$row getSite] getWidth]
  set dbu_x [expr {[$box xMin] + round(([ord::microns_to_dbu $x] - [$box xMin]) / double($width)) * $width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $dbu_x [$box yMin]
  $inst setPlacementStatus FIRM
  return [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] + 1.0}]
}

proc clock_cells {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no clock cell matches $pattern"
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $found]
}

set gap_x [plan_central_gap_x]
lassign [dict get [plan_areas] imem] imem_llx imem_south
lassign [dict get [plan_areas] bands] bands_llx bands_lly bands_urx bands_ury
lassign [free_rows $bands_ury [expr {$imem_south - $::plan(macro_halo)}]] root_row delay_row
if {$delay_row eq ""} {
  error "the strip below the IMEM block has fewer than two free rows"
}

set x [expr {$gap_x - 20.0}]
foreach name {u_root_s u_root_a u_root_b u_root_c} {
  set x [expr {$x + [place_on_row [find_plain_inst u_clocks/$name] $root_row $x]}]
}
set x [expr {$gap_x - 20.0}]
foreach inst [concat [clock_cells u_clocks/u_delay_b/*] [clock_cells u_clocks/u_delay_c/*]] {
  set x [expr {$x + [place_on_row $inst $delay_row $x]}]
}

# The copy bands, north to south, as flow/fences.tcl made them.
set bands {}
foreach region [[ord::get_db_block] getRegions] {
  if {[regexp {^copy_([abc])_(north|south)$} [$region getName] -> copy set]} {
    set box [lindex [$region getBoundaries] 0]
    lappend bands [list $copy $set [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set bands [lsort -real -decreasing -index 3 $bands]
if {[llength $bands] != 6} {
  error "found [llength $bands] copy bands, not 6"
}

set strips {}
foreach upper [lrange $bands 0 end-1] lower [lrange $bands 1 end] {
  lappend strips [list [lindex $lower 5] [lindex $upper 3]]
}
foreach copy {a b c} {
  set centres {}
  foreach band $bands {
    lassign $band band_copy set x1 y1 x2 y2
    if {$band_copy eq $copy} {
      lappend centres [expr {($y1 + $y2) / 2.0}]
    }
  }
  set middle [expr {([lindex $centres 0] + [lindex $centres 1]) / 2.0}]
  set nearest [lindex [lsort -real -index 0 [lmap strip $strips {
    list [expr {abs(([lindex $strip 0] + [lindex $strip 1]) / 2.0 - $middle)}] {*}$strip
  }]] 0]
  set rows [free_rows [lindex $nearest 1] [lindex $nearest 2]]
  set row [lindex $rows [expr {[llength $rows] / 2}]]
  place_on_row [find_plain_inst u_clocks/u_gate_$copy] $row [expr {($bands_llx + $bands_urx) / 2.0}]
}
