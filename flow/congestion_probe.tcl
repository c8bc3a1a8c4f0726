# CONGESTION PROBE
# A global route of the placed design with the layer adjustments given in
# KEELSON_PROBE_ADJUST (pairs of layer and fraction), to judge a floorplan or netlist
# change at placement against the spare capacity that detailed routing needs, where the
# placement report's 0.05 leaves almost none. The route is not kept. Overflow is summed
# by area of the plan from the congestion markers.
# KEELSON_PROBE_STAGE names the database (3_place by default, 4_cts after the tree).
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(KEELSON_PROBE_STAGE)] ? $::env(KEELSON_PROBE_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
source $::env(KEELSON_FLOW)/plan.tcl

set reports $::env(KEELSON_REPORTS)
file mkdir $reports
set report_file $reports/congestion_probe.rpt
file delete -force $report_file
set markers_file $reports/congestion_probe_markers.rpt
file delete -force $markers_file

# The tree's root nets carry a double-spacing rule, which the router drops one net at a
# time with overflow left, starting all rounds again (GRT-0273): a probe of t19's tree
# was stopped after 25 minutes of that. The routing step takes the rule off (route
# setup), and so does the probe.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set adjustments $::env(KEELSON_PROBE_ADJUST)
foreach {layer fraction} $adjustments {
  set_global_routing_layer_adjustment $layer $fraction
}
global_route -congestion_iterations $::env(KEELSON_PROBE_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $markers_file

# OVERFLOW BY AREA
# Each marker gives its gcell box and overflow; a marker belongs to the first area of
# the plan that holds its centre, and to "other" if none does.
set areas [plan_areas]
set names [concat [dict keys $areas] other]
foreach name $names {
  set overflow($name) 0
  set count($name) 0
}
if {![file exists $markers_file]} {
  error "global route wrote no congestion report"
}
set total 0
set stream [open $markers_file]
set pending ""
while {[gets $stream line] >= 0} {
  if {[regexp {overflow:(\d+)} $line -> value]} {
    set pending $value
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
    if {$pending eq ""} {
      error "congestion marker without overflow before: $line"
    }
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    set owner other
    dict for {name box} $areas {
      lassign $box ax1 ay1 ax2 ay2
      if {$x >= $ax1 && $x <= $ax2 && $y >= $ay1 && $y <= $ay2} {
        set owner $name
        break
      }
    }
    incr overflow($owner) $pending
    incr count($owner)
    incr total $pending
    set pending ""
  }
}
close $stream

set lines [list "adjustments = $adjustments" "marker_overflow_total = $total"]
foreach name $names {
  lappend lines "overflow_$name = $overflow($name) in $count($name) markers"
}
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Routing Congestion" true] $reports/congestion_probe.png
lappend lines "result: done"
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [exec cat $report_file]
