# FLOORPLAN PLAN
# Sizes in um. The core is about 2.88 mm wide: the 37 south pads of 80 um fill the
# die's width between its corners, and about 49 um on each side of the core hold the
# supply ring.
set ::plan(macro_gap) 40.0          ;# between macros, in line in every row
set ::plan(imem_channel) 60.0       ;# between the two IMEM rows, upper row's pins facing in
set ::plan(dmem_strip) 40.0         ;# above the DMEM row, shared logic
set ::plan(band_strip) 30.0         ;# between copy bands: no copy cell, detectors and buffers
set ::plan(macro_halo) 10.0         ;# placement keep-out round each macro
set ::plan(tap_column) 120.0        ;# east edge beside the JTAG pads, outside the bands
set ::plan(north_band_gap) 70.0     ;# between the IMEM block and the first band, lower row's pins and shared logic
set ::plan(south_band_gap) 10.0     ;# between the DMEM strip and the last band

# Macro columns count from the core's west edge; the pocket beside the IMEM block's
# east end holds the ring.
proc plan_core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc plan_sram_size {} {
  set master [[ord::get_db] findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# {x y orientation} for IMEM bank 0..7 and DMEM bank 0..3, keyed imem0 .. dmem3.
proc plan_macro_sites {} {
  lassign [plan_core] llx lly urx ury
  lassign [plan_sram_size] width height
  set sites {}
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$llx + $column * ($width + $::plan(macro_gap))}]
    dict set sites imem$column [list $x [expr {$ury - $height}] R0]
    dict set sites imem[expr {$column + 4}] [list $x [expr {$ury - 2 * $height - $::plan(imem_channel)}] R0]
    dict set sites dmem$column [list $x $lly MX]
  }
  return $sites
}

# x of the central gap's middle, between IMEM columns 1 and 2.
proc plan_central_gap_x {} {
  lassign [plan_core] llx
  lassign [plan_sram_size] width
  return [expr {$llx + 2 * $width + 1.5 * $::plan(macro_gap)}]
}

# {llx lly urx ury} of the IMEM block, the DMEM row with its strip, and the band area.
proc plan_areas {} {
  lassign [plan_core] llx lly urx ury
  lassign [plan_sram_size] width height
  set imem_east [expr {$llx + 4 * $width + 3 * $::plan(macro_gap)}]
  set imem_south [expr {$ury - 2 * $height - $::plan(imem_channel)}]
  set dmem_north [expr {$lly + $height + $::plan(dmem_strip)}]
  dict set areas imem [list $llx $imem_south $imem_east $ury]
  dict set areas pocket [list $imem_east $imem_south $urx $ury]
  dict set areas dmem [list $llx $lly $imem_east $dmem_north]
  dict set areas bands [list $llx [expr {$dmem_north + $::plan(south_band_gap)}] \
    [expr {$urx - $::plan(tap_column)}] [expr {$imem_south - $::plan(north_band_gap)}]]
  dict set areas tap [list [expr {$urx - $::plan(tap_column)}] [expr {$dmem_north + $::plan(south_band_gap)}] \
    $urx [expr {$imem_south - $::plan(north_band_gap)}]]
  return $areas
}

# The database keeps the netlist's escapes (u_clocks\/u_gate_a); names are matched
# without them, as the timer shows them.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc find_plain_inst {name} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    error "no single instance $name"
  }
  return [sta::sta_to_db_inst $cells]
}

# global_connect skips cells marked do-not-touch, which the clock cells are; their
# supply pins are connected with the mark lifted for the moment.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# The band set of a copy's cell: u_core in the north set, the rest of the copy in the
# south set, and "" for a cell that only its copy's name places (a repair buffer).
# u_memctl in the north set cost about 4,200 ns of placed TNS and crowded the north bands.
proc band_set {name} {
  if {[regexp {^u_copy_[abc]/u_core/} $name]} {
    return north
  }
  if {[regexp {^u_copy_[abc]/u_(memctl|periph|reset_sync)/} $name]} {
    return south
  }
  return ""
}

# The memory bank ({imem,dmem}_bank<N>) that every load of a cell's outputs belongs to,
# by its group or its name, or "" if there is no single one. A port load belongs to none.
proc load_bank {inst} {
  set banks {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return ""
    }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {$other eq $inst} {
        continue
      }
      set group [$other getGroup]
      if {$group ne "NULL" && [regexp {^(imem|dmem)_bank\d+$} [$group getName]]} {
        lappend banks [$group getName]
      } elseif {[regexp {^u_shared/u_((imem|dmem)_bank\d+)/} [plain_name $other] -> bank]} {
        lappend banks $bank
      } else {
        return ""
      }
    }
  }
  set banks [lsort -unique $banks]
  return [expr {[llength $banks] == 1 ? [lindex $banks 0] : ""}]
}

# A stage's database timed in one mode: the mode's constraints on the built tree, with
# the clocks propagated, in place of the flow's single constraint file.
proc load_mode {odb mode} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db {*}[hier_options] $::env(RESULTS_DIR)/$odb
  set ::clock_tree_built 1
  read_sdc $::env(KEELSON_ROOT)/constraints/keelson_$mode.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Worst and total slack of setup and hold at each corner, as report lines.
proc slack_lines {stage} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines "${stage}_setup_wns_${corner}_ns = [format %.3f [expr {min(0.0, [sta::worst_slack_scene $scene max] * 1e9)}]]"
    lappend lines "${stage}_setup_tns_${corner}_ns = [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]"
    lappend lines "${stage}_hold_wns_${corner}_ns = [format %.3f [expr {min(0.0, [sta::worst_slack_scene $scene min] * 1e9)}]]"
    lappend lines "${stage}_hold_tns_${corner}_ns = [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]"
  }
  return $lines
}
