# Holds a placed database and the flow's settings to the floorplan and scan targets.
#   in the flow's environment: openroad scripts/check_floorplan.tcl
# KEELSON_PLACED names the database (default: the flow's 3_place.odb), KEELSON_REPORT
# the report, whose last line is "result: pass" or "result: fail".
set placed [expr {[info exists ::env(KEELSON_PLACED)] ? $::env(KEELSON_PLACED) : "$::env(RESULTS_DIR)/3_place.odb"}]
set report_file [expr {[info exists ::env(KEELSON_REPORT)] ? $::env(KEELSON_REPORT) : "check_floorplan.rpt"}]
file delete -force $report_file
read_db $placed

set block [ord::get_db_block]
set results {}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc name_of {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc box_gap {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {hypot([um $dx], [um $dy])}]
}

# Each check returns a list of faults; one that cannot run is a fault too.
proc check {name body} {
  global results
  if {[catch {uplevel 1 $body} faults]} {
    set faults [list "could not run: $faults"]
  }
  lappend results [list $name $faults]
}

# TARGETS
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set min_macro_gap 40.0
set min_imem_channel 60.0
set min_dmem_strip 40.0
set min_copy_separation 20.0
set min_halo 10.0
set utilization_range {0.50 0.54}
set top_routing_layer Metal5
set top_supply_layer TopMetal2

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {u_(imem|dmem)_bank(\d+)/u_sram$} [name_of $inst] -> memory bank]} {
      error "macro [name_of $inst] is no IMEM or DMEM bank"
    }
    dict set macros $memory$bank $inst
  }
}

# UTILIZATION
# The core was sized for 52% from the synthesized area with scan flops.
check utilization {
  set faults {}
  set core [$block getCoreArea]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] || [$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set placed_utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
  set synth [open $::env(KEELSON_BUILD)/reports/synth_area.rpt]
  while {[gets $synth line] >= 0} {
    regexp {^(\w+) = (\S+)$} $line -> key value
    set area($key) $value
  }
  close $synth
  set start [expr {($area(scan_cell_area_um2) + $area(macro_area_um2)) / ([um [$core dx]] * [um [$core dy]])}]
  lassign $utilization_range low high
  if {$start < $low || $start > $high} {
    lappend faults "starting utilization [format %.3f $start] is outside $utilization_range"
  }
  puts "utilization: starting [format %.3f $start], placed [format %.3f $placed_utilization]"
  set faults
}

# MACROS
# Not rotated; IMEM 0 to 3 in a row at the north edge with pins facing south, IMEM 4
# to 7 below them facing south too, DMEM 0 to 3 at the south edge facing north; columns in
# line, gaps of 40 um, a 60 um IMEM channel and a 40 um DMEM strip.
check macros {
  set faults {}
  set core [$block getCoreArea]
  if {[dict size $macros] != 12} {
    lappend faults "[dict size $macros] macros, not 12"
  }
  dict for {key inst} $macros {
    set box [$inst getBBox]
    set wanted [expr {[string match imem* $key] ? "south" : "north"}]
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$key is turned to [$inst getOrient]"
    }
    set pin [$inst findITerm {A_ADDR[0]}]
    set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2.0}]
    set facing [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]
    if {$facing ne $wanted} {
      lappend faults "$key has its pins facing $facing, not $wanted"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$key is [$inst getPlacementStatus]"
    }
  }
  foreach row {{imem0 imem1 imem2 imem3} {imem4 imem5 imem6 imem7} {dmem0 dmem1 dmem2 dmem3}} {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      set gap [um [expr {[[[dict get $macros $right] getBBox] xMin] - [[[dict get $macros $left] getBBox] xMax]}]]
      if {$gap < $min_macro_gap} {
        lappend faults "$left to $right: gap [format %.2f $gap] um"
      }
    }
  }
  foreach column {0 1 2 3} {
    set upper [[dict get $macros imem$column] getBBox]
    set lower [[dict get $macros imem[expr {$column + 4}]] getBBox]
    set dmem [[dict get $macros dmem$column] getBBox]
    if {[$upper xMin] != [$lower xMin] || [$upper xMin] != [$dmem xMin]} {
      lappend faults "column $column is not in line"
    }
    if {[um [expr {[$upper yMin] - [$lower yMax]}]] < $min_imem_channel} {
      lappend faults "IMEM channel in column $column is [um [expr {[$upper yMin] - [$lower yMax]}]] um"
    }
    if {[$upper yMax] != [$core yMax] || [$dmem yMin] != [$core yMin]} {
      lappend faults "column $column is not flush with the core's north and south edges"
    }
  }
  set faults
}

# KEEP-OUTS AND STRIPS
# No cell within the halo of a macro; the DMEM strip is free of copy cells; every copy
# cell lies in a band of its own copy, so no copy cell stands in a strip.
check keepouts {
  set faults {}
  set regions {}
  foreach region [$block getRegions] {
    if {[regexp {^copy_([abc])_(north|south)$} [$region getName] -> copy set]} {
      dict lappend regions $copy [lindex [$region getBoundaries] 0]
    }
  }
  if {[dict size $regions] != 3} {
    lappend faults "copy band regions for [dict keys $regions] only"
  }
  set dmem_top [[[dict get $macros dmem0] getBBox] yMax]
  set strip_top [expr {$dmem_top + [ord::microns_to_dbu $min_dmem_strip]}]
  set outside 0
  set in_halo 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro [dict values $macros] {
      if {[box_gap $box [$macro getBBox]] < $min_halo - 0.001} {
        incr in_halo
        if {$in_halo <= 5} {
          lappend faults "[name_of $inst] is within the halo of [name_of $macro]"
        }
      }
    }
    if {[regexp {^u_copy_([abc])/} [name_of $inst] -> copy]} {
      set inside 0
      foreach band [dict get $regions $copy] {
        if {[$box xMin] >= [$band xMin] && [$box xMax] <= [$band xMax] && [$box yMin] >= [$band yMin] && [$box yMax] <= [$band yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
        if {$outside <= 5} {
          lappend faults "[name_of $inst] lies outside the bands of copy [string toupper $copy]"
        }
      }
      if {[$box yMin] < $strip_top} {
        lappend faults "[name_of $inst] stands in the DMEM strip"
      }
    }
  }
  if {$in_halo > 5} {
    lappend faults "... $in_halo cells within macro halos in all"
  }
  if {$outside > 5} {
    lappend faults "... $outside copy cells outside their bands in all"
  }
  set faults
}

# COPY SEPARATION
# The three copies of every flop are at least 20 um apart.
check separation {
  set faults {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^u_copy_([abc])/(.*)$} [name_of $inst] -> copy rest]} {
      dict set flops $rest $copy [$inst getBBox]
    }
  }
  set closest 1e9
  set checked 0
  dict for {rest copies} $flops {
    if {[dict size $copies] != 3} {
      lappend faults "$rest exists in copies [dict keys $copies] only"
      continue
    }
    foreach {one other} {a b b c a c} {
      set gap [box_gap [dict get $copies $one] [dict get $copies $other]]
      set closest [expr {min($closest, $gap)}]
      if {$gap < $min_copy_separation} {
        lappend faults "$rest: copies [string toupper $one] and [string toupper $other] [format %.2f $gap] um apart"
      }
    }
    incr checked
  }
  if {!$checked} {
    lappend faults "no flop found in the copies"
  }
  puts "separation: $checked flops, closest copies [format %.2f $closest] um"
  lrange $faults 0 19
}

# PADS
# Every pad on its side in the previous part's order; the clk pad over the IMEM
# block's central gap.
check pads {
  set faults {}
  set sides {
    south {mem_cs_n[0] mem_cs_n[1] mem_oe_n mem_we_n mem_ale mem_a[19] mem_a[18] mem_a[17] mem_a[16]
           iovdd_s0 iovss_s0 mem_ad[15] mem_ad[14] mem_ad[13] mem_ad[12] mem_ad[11] mem_ad[10] mem_ad[9] mem_ad[8]
           vdd_s vss_s mem_ad[7] mem_ad[6] mem_ad[5] mem_ad[4] mem_ad[3] mem_ad[2] mem_ad[1] mem_ad[0]
           iovss_s1 iovdd_s1 mem_cb[5] mem_cb[4] mem_cb[3] mem_cb[2] mem_cb[1] mem_cb[0]}
    north {gpio[0] gpio[1] gpio[2] gpio[3] vdd_n0 vss_n0 gpio[4] gpio[5] gpio[6] gpio[7] gpio[8] iovdd_n
           clk iovss_n rst_n test_mode vdd_n1 vss_n1 rclk ring_rst_n ring_sel ring_di ring_do}
    east {trst_n tck vdd_e vss_e tms tdi tdo}
    west {spi_cs_n spi_sck spi_mosi spi_miso vdd_w vss_w uart0_tx uart0_rx uart1_tx uart1_rx}
  }
  set die [$block getDieArea]
  set pads {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      dict set pads [string map {[ {} ] {}} [regsub {^u_pads/u_pad_} [name_of $inst] {}]] $inst
    }
  }
  set count 0
  dict for {side names} $sides {
    set previous ""
    foreach name $names {
      set key [string map {[ {} ] {}} $name]
      if {![dict exists $pads $key]} {
        lappend faults "no pad for $name"
        continue
      }
      incr count
      set box [[dict get $pads $key] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set found [expr {$y < [$die yMin] + [$die dy] / 8 ? "south" : $y > [$die yMax] - [$die dy] / 8 ? "north" :
                       $x < [$die xMin] + [$die dx] / 8 ? "west" : $x > [$die xMax] - [$die dx] / 8 ? "east" : "core"}]
      if {$found ne $side} {
        lappend faults "$name is on the $found side, not $side"
      }
      set along [expr {$side in {south north} ? $x : $y}]
      if {$previous ne "" && $along <= $previous} {
        lappend faults "$name is out of order on the $side side"
      }
      set previous $along
    }
  }
  if {$count != 77} {
    lappend faults "$count of 77 pads in the plan"
  }
  set clk_box [[dict get $pads clk] getBBox]
  set left [[[dict get $macros imem1] getBBox] xMax]
  set right [[[dict get $macros imem2] getBBox] xMin]
  set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
  if {$clk_x < $left || $clk_x > $right} {
    lappend faults "the clk pad is not over the central gap"
  }
  set corners 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_Corner"} {
      incr corners
    }
  }
  if {$corners != 4} {
    lappend faults "$corners corner cells"
  }
  set faults
}

# CLOCK CELLS
# Roots below the central gap, each copy gate in a strip between bands, all fixed.
check clock_cells {
  set faults {}
  set left [[[dict get $macros imem5] getBBox] xMax]
  set right [[[dict get $macros imem6] getBBox] xMin]
  set imem_bottom [[[dict get $macros imem5] getBBox] yMin]
  foreach inst [$block getInsts] {
    set name [name_of $inst]
    if {[regexp {^u_clocks/u_root_[sabc]$} $name]} {
      set box [$inst getBBox]
      if {[$box xMax] < $left - 20000 || [$box xMin] > $right + 20000 || [$box yMax] > $imem_bottom} {
        lappend faults "$name is not below the central gap"
      }
    }
    if {[regexp {^u_clocks/u_(root_[sabc]|gate_[abc])$} $name] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {[regexp {^u_clocks/u_gate_[abc]$} $name]} {
      foreach region [$block getRegions] {
        foreach band [$region getBoundaries] {
          if {[box_gap [$inst getBBox] $band] == 0 && [string match copy_* [$region getName]]} {
            lappend faults "$name stands in band [$region getName]"
          }
        }
      }
    }
  }
  set faults
}

# SCAN
# Every clk-domain flop is a scan flop with its enable on one net (none before
# stitching); a stitched scan input comes from a flop of the same chain group (one
# copy, or tree S).
check scan {
  set faults {}
  set enables {}
  set plain 0
  set scan 0
  foreach inst [$block getInsts] {
    set name [name_of $inst]
    set master [[$inst getMaster] getName]
    if {[string match u_ring/* $name] || [string match u_tap/* $name] || ![string match sg13g2_*df* $master]} {
      continue
    }
    # timing repair may size a scan flop up to the kit's stronger scan flop
    if {$master ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
      incr plain
      if {$plain <= 5} {
        lappend faults "$name is $master"
      }
      continue
    }
    incr scan
    set enable [[$inst findITerm SCE] getNet]
    dict set enables [expr {$enable eq "NULL" ? "none" : [$enable getName]}] 1
    set input [[$inst findITerm SCD] getNet]
    if {$input ne "NULL"} {
      set group [expr {[regexp {^u_copy_([abc])/} $name -> copy] ? $copy : "s"}]
      foreach driver [$input getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
          set from [name_of [$driver getInst]]
          set from_group [expr {[regexp {^u_copy_([abc])/} $from -> copy] ? $copy : "s"}]
          # the bus-hold flops of the clock block run on the copy trees and join their chains
          if {$from_group ne $group && ![string match u_clocks/* $from] && ![string match u_clocks/* $name]} {
            lappend faults "$name takes its scan input from $from, in another chain"
          }
        }
      }
    }
  }
  if {$plain} {
    lappend faults "$plain clk-domain flops without scan"
  }
  # Before stitching no scan enable is connected; after it, every one is, through the
  # scan-enable tree that the stitching builds.
  if {[dict exists $enables none] && [dict size $enables] > 1} {
    lappend faults "[expr {[dict size $enables] - 1}] scan-enable nets, and flops with none"
  }
  puts "scan: $scan scan flops"
  set faults
}

# ROUTING LAYERS
# Signals on Metal2 to Metal5, supplies up to TopMetal2, and no wire above either.
check layers {
  set faults {}
  if {$::env(MAX_ROUTING_LAYER) ne $top_routing_layer} {
    lappend faults "the flow routes signals up to $::env(MAX_ROUTING_LAYER)"
  }
  set tech [ord::get_db_tech]
  set signal_top [[$tech findLayer $top_routing_layer] getRoutingLevel]
  set supply_top [[$tech findLayer $top_supply_layer] getRoutingLevel]
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          set layer [$via getTopLayer]
        } else {
          set layer [$wire getTechLayer]
        }
        if {[$layer getRoutingLevel] > ($supply ? $supply_top : $signal_top)} {
          lappend faults "[$net getName] has a wire on [$layer getName]"
        }
      }
    }
  }
  lrange $faults 0 19
}

# ANTENNA REPAIR
# The flow repairs antennas after global routing and after detailed routing.
check antennas {
  set faults {}
  if {$::env(MAX_REPAIR_ANTENNAS_ITER_GRT) < 1} {
    lappend faults "no antenna repair after global routing (MAX_REPAIR_ANTENNAS_ITER_GRT $::env(MAX_REPAIR_ANTENNAS_ITER_GRT))"
  }
  if {$::env(SKIP_ANTENNA_REPAIR_POST_DRT) != 0} {
    lappend faults "the antenna repair after detailed routing is skipped (SKIP_ANTENNA_REPAIR_POST_DRT $::env(SKIP_ANTENNA_REPAIR_POST_DRT))"
  }
  if {$::env(MAX_REPAIR_ANTENNAS_ITER_DRT) < 1} {
    lappend faults "no antenna repair after detailed routing (MAX_REPAIR_ANTENNAS_ITER_DRT $::env(MAX_REPAIR_ANTENNAS_ITER_DRT))"
  }
  set faults
}

# REPORT
set failed 0
set report [open $report_file w]
puts $report "database: $placed"
foreach result $results {
  lassign $result name faults
  puts $report "check $name: [expr {[llength $faults] ? "fail" : "pass"}]"
  foreach fault $faults {
    puts $report "  $fault"
  }
  incr failed [expr {[llength $faults] > 0}]
}
puts $report "result: [expr {$failed ? "fail" : "pass"}]"
close $report
puts [exec cat $report_file]
if {$failed} {
  exit 1
}
