# Sizes the die and core from the synthesized area report:
#   tclsh flow/outline.tcl REPORT OUTLINE_MK
lassign $argv report_file outline_file

set report [open $report_file]
while {[gets $report line] >= 0} {
  if {[regexp {^(\w+) = (\S+)$} $line -> key value]} {
    set synth($key) $value
  } elseif {[regexp {^result: (\S+)$} $line -> value]} {
    set synth(result) $value
  }
}
close $report
if {![info exists synth(result)] || $synth(result) ne "pass"} {
  error "$report_file does not end in a pass"
}
foreach key {scan_cell_area_um2 macro_area_um2 sram_height_um} {
  if {![info exists synth($key)]} {
    error "$report_file has no $key"
  }
}

# PAD RING
# 37 south pads of 80 um between two 180 um corners, with a 2 um filler on each side
# of the six supply pads there (nine gaps), behind 70 um bond pads and the 70 um seal
# ring offset. The core is 2.88 mm wide, centred, on the 0.48 um site grid, which
# leaves about 49 um on each side for the supply ring.
set pad_width 80.0
set pad_length 180.0
set io_offset 140.0
set south_pads 37
set supply_gaps 9
set supply_gap 2.0
set site_width 0.48
set die_width [expr {2 * ($io_offset + $pad_length) + $south_pads * $pad_width + $supply_gaps * $supply_gap}]
set core_width 2880.0
set core_offset [expr {round(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]
set row_height 3.78
set core_bottom [expr {ceil($core_offset / $row_height) * $row_height}]

# CORE HEIGHT
# 52% starting utilization: standard cells after scan insertion and the macros over
# the core. The height never drops below the macro rows, channel, strips and six bands
# of 30 um (flow/plan.tcl).
set utilization 0.52
set area [expr {$synth(scan_cell_area_um2) + $synth(macro_area_um2)}]
set height [expr {$area / $utilization / $core_width}]
set stack [expr {3 * $synth(sram_height_um) + 60.0 + 40.0 + 40.0 + 10.0 + 6 * 30.0 + 5 * 30.0}]
set height [expr {max($height, $stack)}]
set core_height [expr {ceil($height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_bottom}]

set outline [open $outline_file w]
puts $outline "# Written by flow/outline.tcl from $report_file"
puts $outline "# cells after scan [format %.0f $synth(scan_cell_area_um2)] um2, macros [format %.0f $synth(macro_area_um2)] um2,\
  utilization [format %.3f [expr {$area / ($core_width * $core_height)}]]"
puts $outline "export DIE_AREA = 0 0 [format %.2f $die_width] [format %.2f $die_height]"
puts $outline "export CORE_AREA = [format %.2f $core_offset] [format %.2f $core_bottom]\
  [format %.2f [expr {$core_offset + $core_width}]] [format %.2f [expr {$core_bottom + $core_height}]]"
close $outline
puts [exec cat $outline_file]
