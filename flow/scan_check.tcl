source $::env(KEELSON_FLOW)/plan.tcl
source $::env(KEELSON_FLOW)/checks.tcl

# SCAN CHAIN CHECKS
# Chain N runs from gpio[N] to gpio[N + 4] on one clock tree: copy A, B, C, then tree S.
set ::scan_chain_trees {a b c s}

# Synchronizer first stages: the first flop of each keelson_sync and the units' pad
# samplers.
proc first_stage {inst} {
  foreach pattern {*/stage1_q* */sample_o*} {
    if {[string match $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The root buffer (s, a, b or c) that a clock pin traces back to through clock gates,
# buffers and delay cells, or "" for another clock.
proc clock_tree {iterm} {
  if {![info exists ::scan_tree_of_net]} {
    set ::scan_tree_of_net {}
  }
  set visited {}
  set tree ""
  for {set depth 0} {$depth < 40 && $tree eq ""} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[dict exists $::scan_tree_of_net [$net getId]]} {
      set tree [dict get $::scan_tree_of_net [$net getId]]
      break
    }
    lappend visited [$net getId]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[regexp {^u_clocks/u_root_([sabc])$} [plain_name $driver] -> tree]} {
      break
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  foreach id $visited {
    dict set ::scan_tree_of_net $id $tree
  }
  return $tree
}

# The input pins that a net reaches directly, through the buffers and delay cells that
# repair adds, or through a chain's scan input gate.
proc buffered_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      set master [[$inst getMaster] getName]
      set passes [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
        [string match *scan_in_gate? [plain_name $inst]]}]
      if {$passes && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc scan_chain_faults {} {
  set flops 0
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      continue
    }
    incr flops
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend faults "[plain_name $inst]/$pin is open"
      }
    }
  }

  set on_chains 0
  foreach chain {0 1 2 3} tree $::scan_chain_trees {
    set pad [find_plain_inst u_pads/u_pad_gpio$chain]
    set scan_out [[find_plain_inst u_pads/u_scan_out$chain] findITerm A1]
    set net [[$pad findITerm p2c] getNet]
    lassign [centre $pad] x y
    set length 0
    set count 0
    set tail ""
    set owners {}
    set trees {}
    while {$count <= $flops} {
      set next {}
      foreach iterm [buffered_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] != 1} {
        break
      }
      set tail [lindex $next 0]
      lassign [centre $tail] next_x next_y
      set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
      lassign [list $next_x $next_y] x y
      dict incr owners [lindex [split [plain_name $tail] /] 0]
      dict set trees [clock_tree [$tail findITerm CLK]] 1
      incr count
      set net [[$tail findITerm Q] getNet]
    }
    if {[llength $next] > 1} {
      lappend faults "chain $chain forks after $count flops into [join [lmap inst $next {plain_name $inst}] {, }]"
    } elseif {$scan_out ni [buffered_loads $net]} {
      lappend faults "chain $chain breaks after $count flops"
    }
    if {$tail ne "" && [first_stage $tail]} {
      lappend faults "chain $chain ends on the synchronizer stage [plain_name $tail]"
    }
    if {[dict keys $trees] ne [list $tree]} {
      lappend faults "chain $chain is on clock trees [join [dict keys $trees] {, }], not $tree alone"
    }
    lassign [centre [$scan_out getInst]] next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set owners [join [lmap {owner number} [lsort -stride 2 -integer -index 1 -decreasing $owners] {list $owner $number}] {, }]
    utl::info FLW 920 "Chain $chain (tree [string toupper $tree], gpio\[$chain\] to gpio\[[expr {$chain + 4}]\]): $count flops, [format %.0f [ord::dbu_to_microns $length]] um; $owners."
    incr on_chains $count
  }
  if {$on_chains != $flops} {
    lappend faults "$on_chains of $flops scan flops are on the chains"
  }
  return $faults
}
