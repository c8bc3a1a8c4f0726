source $::env(SCRIPTS_DIR)/load.tcl
source $::env(KEELSON_FLOW)/plan.tcl

# ONE CORNER A SESSION
# With several corners loaded the latencies mix them, so this session loads the slow
# corner alone and trims there. It then measures a copy of the result at the typical
# and fast corners, each in a session of its own (this script with KEELSON_TRIM_CORNER).
set corner slow
if {[info exists ::env(KEELSON_TRIM_CORNER)]} {
  set corner $::env(KEELSON_TRIM_CORNER)
}
set ::env(CORNERS) $corner
set ::env(TYP_LIB_FILES) $::env(TRIM_TYP_LIB_FILES)
if {$corner eq "slow"} {
  load_design 4_1_cts.odb 4_cts.sdc
} else {
  load_design [file tail $::env(KEELSON_TRIM_PROBE)] 4_cts.sdc
}

# Arrivals are read without the OCV derates. The windows belong to the built tree,
# and the timing checks carry the derates.
unset_clock_latency [get_pins u_clocks/u_gate_*/GCLK]
set ::clock_tree_built 1
read_sdc $::env(KEELSON_SDC)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

# CLOCK TREE WALK
proc output_pin {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

proc input_pins {driver} {
  return [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]
}

proc is_clock_gate {pin} {
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"
    && [get_property $pin lib_pin_name] eq "CLK"}]
}

proc is_repeater {pin} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [get_property [get_cells -of_objects $pin] ref_name]]
}

# {leaves gated branches} below a driver, through buffers, inverters and gates: its
# register clock pins, whether a gate is among them, and its branches as {pin leaves}.
# A branch is a gate's clock pin, a buffer whose subtree holds no gate, or a register
# above the gates, so that a delay in front of a branch pin moves all its registers
# alike.
proc walk {driver} {
  set leaves {}
  set gated 0
  set found {}
  foreach pin [input_pins $driver] {
    set cell [get_cells -of_objects $pin]
    if {[is_clock_gate $pin]} {
      set below [lindex [walk [output_pin $cell]] 0]
      lappend leaves {*}$below
      set gated 1
      lappend found [list $pin $below]
    } elseif {[is_repeater $pin]} {
      lassign [walk [output_pin $cell]] below below_gated below_found
      lappend leaves {*}$below
      if {$below_gated} {
        set gated 1
        lappend found {*}$below_found
      } elseif {[llength $below]} {
        lappend found [list $pin $below]
      }
    } elseif {[get_property $pin is_register_clock]} {
      lappend leaves $pin
      lappend found [list $pin [list $pin]]
    }
  }
  return [list $leaves $gated $found]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# {earliest latest mean count} of a list of register clock pins.
proc window {pins} {
  set arrivals [lmap pin $pins {arrival $pin}]
  set sorted [lsort -real $arrivals]
  return [list [lindex $sorted 0] [lindex $sorted end] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

set roots {s u_clocks/u_root_s/X a u_clocks/u_gate_a/GCLK b u_clocks/u_gate_b/GCLK c u_clocks/u_gate_c/GCLK}
set trees [dict keys $roots]
foreach tree $trees {
  lassign [walk [get_pins [dict get $roots $tree]]] tree_leaves($tree) gated tree_branches($tree)
}

proc measure_trees {} {
  global trees tree_leaves
  set figures {}
  foreach tree $trees {
    dict set figures $tree [window $tree_leaves($tree)]
  }
  return $figures
}

# MEASURE ONLY
# The typical and fast sessions write their figures and stop.
if {$corner ne "slow"} {
  set file [open $::env(KEELSON_TRIM_FIGURES) w]
  puts $file [measure_trees]
  close $file
  exit
}

# DELAY STEPS
# Each kind of cell is timed once in place of the first cell of line B, which drives
# a cell of the same kind, as the cells of a trim chain do.
set block [ord::get_db_block]
# sg13g2_dlygate4sd3_1 is left to the reset glitch filters: gate-level simulation gives
# that cell alone a delay, and anywhere else it opens races between zero-delay paths.
set steps {sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8}
# The cells of a delay line in order, from its root to its gate.
proc line_cells {line} {
  set root [dict get {s u_clocks/u_root_s/X a u_clocks/u_root_a/X b u_clocks/u_root_b/X c u_clocks/u_root_c/X} $line]
  set cells {}
  set driver [get_pins $root]
  while {1} {
    set next ""
    foreach pin [input_pins $driver] {
      if {[string match u_clocks/u_delay_$line/* [get_full_name [get_cells -of_objects $pin]]]} {
        set next [get_cells -of_objects $pin]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend cells $next
    set driver [output_pin $next]
  }
  return $cells
}

proc has_line {line} {
  return [expr {[llength [get_cells -quiet u_clocks/u_delay_$line/*]] > 0}]
}

proc cell_delay {cell} {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  return [expr {[arrival [output_pin $cell]] - [arrival $input]}]
}

proc swap_cell {inst master} {
  set touched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $touched
}

set probe [lindex [line_cells b] 0]
set original [get_property $probe ref_name]
foreach master $steps {
  swap_cell [sta::sta_to_db_inst $probe] $master
  dict set step_delay $master [cell_delay $probe]
}
swap_cell [sta::sta_to_db_inst $probe] $original
utl::info FLW 941 "Step delays at the slow corner: [dict map {master delay} $step_delay {format %.3f $delay}]"

# Buffers, fewest first, whose step delays add up nearest to a delay. Chains of delay
# cells shrank to a third from the slow to the fast corner, where the trees shrink to
# about half, and opened t20's fast-corner skew to 320 to 410 ps; buffers keep a branch
# balanced at every corner.
proc compose {delay} {
  global step_delay
  lassign [lmap kind {sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_4} {dict get $step_delay $kind}] b2 b1 b4
  set best ""
  for {set n2 0} {$n2 <= 40} {incr n2} {
    foreach n1 {0 1 2} {
      foreach n4 {0 1 2} {
        set total [expr {$n2 * $b2 + $n1 * $b1 + $n4 * $b4}]
        set score [expr {abs($total - $delay) + 0.001 * ($n2 + $n1 + $n4)}]
        if {$best eq "" || $score < [lindex $best 0]} {
          set cells [concat [lrepeat $n2 sg13g2_buf_2] [lrepeat $n1 sg13g2_buf_1] [lrepeat $n4 sg13g2_buf_4]]
          set best [list $score $cells $total]
        }
      }
    }
  }
  return [lrange $best 1 2]
}

# CHAIN CELLS
# A chain of delay cells in front of a branch pin, first placed on the pin's cell for
# legalization to spread. Later rounds resize a chain's cells in place and add or
# drop cells at its end, so that most cells keep their place and wires.
proc chain_cell {source master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $source
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$inst findITerm X] connect $output
  return $inst
}

# Returns the chain's cells after the change, first to last.
proc set_chain {pin cells masters name} {
  set iterm [sta::sta_to_db_pin $pin]
  foreach inst $cells master $masters {
    if {$inst ne "" && $master ne ""} {
      swap_cell $inst $master
    }
  }
  while {[llength $cells] > [llength $masters]} {
    set last [lindex $cells end]
    set cells [lrange $cells 0 end-1]
    set source [[$last findITerm A] getNet]
    set output [[$last findITerm X] getNet]
    $iterm disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    $iterm connect $source
  }
  if {[llength $cells]} {
    lassign [[lindex $cells end] getLocation] x y
  } else {
    lassign [[$iterm getInst] getLocation] x y
  }
  foreach master [lrange $masters [llength $cells] end] {
    set source [$iterm getNet]
    $iterm disconnect
    set inst [chain_cell $source $master ${name}_[llength $cells] $x $y]
    $iterm connect [[$inst findITerm X] getNet]
    lappend cells $inst
  }
  return $cells
}

proc centre {pins} {
  lassign [window $pins] earliest latest
  return [expr {($earliest + $latest) / 2.0}]
}

# DELAY LINES
# Lines B and C set their copies' mean arrivals 0.5 ns and 1.0 ns after copy A, and
# trees A and S get a line of their own after their root where they would otherwise
# run early. A line keeps its cells and sizes them, and adds or drops cells at its end,
# which is always a strong buffer for the wire to the copy gate. The lines are built of
# buffers, which shrink from the slow to the fast corner about as the trees do, where
# delay cells shrink to a third (r07b: offsets of 171 and 191 ps at the fast corner for
# 482 and 544 ps at the slow one).
#
# Each round corrects the line's nominal delay, the sum of its cells' step delays and
# its end cell's measured delay, by the measured error. Composing from the measured
# delay instead never converged: the last cell's long wire to the copy gate adds the
# same delay in every round, and r08's line C ended 600 ps long.
proc line_nominal {line} {
  global step_delay
  set delay 0.0
  set cells [line_cells $line]
  foreach inst $cells {
    set master [get_property $inst ref_name]
    if {[dict exists $step_delay $master] && $inst ne [lindex $cells end]} {
      set delay [expr {$delay + [dict get $step_delay $master]}]
    } else {
      set delay [expr {$delay + [cell_delay $inst]}]
    }
  }
  return $delay
}

# Buffers, fewest first, ahead of the strong end cell, whose step delays add up nearest
# to a delay. Plain buf_2 and buf_1 steps left lines up to 32 ps off their offsets, so
# one or two larger buffers fill in between.
proc compose_line {delay tails} {
  global step_delay
  set kinds {sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8}
  lassign [lmap kind $kinds {dict get $step_delay $kind}] b2 b1 b4 b8
  set best ""
  dict for {tail_kind tail} $tails {
    for {set n2 0} {$n2 <= 24} {incr n2} {
      foreach n1 {0 1 2} {
        foreach n4 {0 1 2} {
          foreach n8 {0 1 2} {
            set total [expr {$tail + $n2 * $b2 + $n1 * $b1 + $n4 * $b4 + $n8 * $b8}]
            set score [expr {abs($total - $delay) + 0.001 * ($n2 + $n1 + $n4 + $n8)}]
            if {$best eq "" || $score < [lindex $best 0]} {
              set masters [concat [lrepeat $n2 sg13g2_buf_2] [lrepeat $n1 sg13g2_buf_1] \
                [lrepeat $n4 sg13g2_buf_4] [lrepeat $n8 sg13g2_buf_8] $tail_kind]
              set best [list $score $masters $total]
            }
          }
        }
      }
    }
  }
  return [lrange $best 1 2]
}

# The delay of a line's end cell, and of the line beyond it.
proc line_tail {line} {
  return [cell_delay [lindex [line_cells $line] end]]
}

proc line_excess {line} {
  if {![has_line $line]} {
    return 0.0
  }
  return [expr {max(0.0, [line_nominal $line] - [line_tail $line])}]
}

proc set_line {line masters} {
  set block [ord::get_db_block]
  set cells [lmap cell [line_cells $line] {sta::sta_to_db_inst $cell}]
  set last [lindex $cells end]
  set output [$last findITerm X]
  set load_net [$output getNet]
  foreach inst $cells master $masters {
    if {$inst ne "" && $master ne ""} {
      swap_cell $inst $master
    }
  }
  # Cells beyond the new length are dropped from the end.
  while {[llength $cells] > max(1, [llength $masters])} {
    set last [lindex $cells end]
    set cells [lrange $cells 0 end-1]
    set input_net [[$last findITerm A] getNet]
    $last setDoNotTouch 0
    odb::dbInst_destroy $last
    foreach iterm [$load_net getITerms] {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbNet_destroy $load_net
    set load_net $input_net
  }
  # Cells beyond the present length are added at the end.
  set last [lindex $cells end]
  lassign [$last getLocation] x y
  foreach master [lrange $masters [llength $cells] end] {
    set index [llength $cells]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "u_clocks\\/u_delay_$line\\/u_trim_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output_net [[[lindex $cells end] findITerm X] getNet]
    set new_net [odb::dbNet_create $block "u_clocks\\/u_delay_$line\\/trim_$index"]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $new_net
      }
    }
    [$inst findITerm A] connect $output_net
    [$inst findITerm X] connect $new_net
    lappend cells $inst
  }
}

# Trees S and A have no line until they need one: then a single cell after the root.
proc add_line {line} {
  set block [ord::get_db_block]
  set root [sta::sta_to_db_inst [get_cells u_clocks/u_root_$line]]
  set root_net [[$root findITerm X] getNet]
  lassign [$root getLocation] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "u_clocks\\/u_delay_$line\\/u_trim_0"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "u_clocks\\/u_delay_$line\\/trim_0"]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  [$inst findITerm A] connect $root_net
  [$inst findITerm X] connect $new_net
}

# A branch whose registers spread over more than 100 ps is split into the branches
# below its cell, down to single registers if need be. The split branch stays in the
# list as a hoist, which carries the delay that all branches below it share: t20's
# chains for IMEM bank 7's echo registers stood below their clock gate, whose enable
# then had to arrive 3.5 ns before the registers' clock (-5.16 ns after the tree).
# Entries are {pin leaves kind depth}, each hoist ahead of the branches below it.
proc split_branch {branch depth} {
  lassign $branch pin leaves
  lassign [window $leaves] earliest latest
  if {$latest - $earliest <= 0.100 || [get_property $pin is_register_clock]} {
    return [list [list $pin $leaves branch $depth]]
  }
  set below [lindex [walk [output_pin [get_cells -of_objects $pin]]] 2]
  set split {}
  foreach sub $below {
    lappend split {*}[split_branch $sub [expr {$depth + 1}]]
  }
  if {![llength $split]} {
    return [list [list $pin $leaves branch $depth]]
  }
  return [concat [list [list $pin $leaves hoist $depth]] $split]
}

foreach tree $trees {
  set tree_branches($tree) [concat {*}[lmap branch $tree_branches($tree) {split_branch $branch 0}]]
}

# The latest centre among the plain branches from an entry to the end of its subtree.
proc latest_below {entries first} {
  set depth [lindex $entries $first 3]
  set latest -1.0
  for {set index $first} {$index < [llength $entries]} {incr index} {
    lassign [lindex $entries $index] pin leaves kind entry_depth
    if {$index > $first && $entry_depth <= $depth} {
      break
    }
    if {$kind eq "branch"} {
      set latest [expr {max($latest, [centre $leaves])}]
    }
  }
  return $latest
}

set before [measure_trees]

# FIXED TREE
# Each round's legalization of the new chain cells moved the tree's own buffers too,
# so branches drifted between rounds and never settled. The tree's cells stay put.
set tree_cells 0
foreach tree $trees {
  foreach entry $tree_branches($tree) {
    set cell [sta::sta_to_db_inst [get_cells -of_objects [lindex $entry 0]]]
    if {[regexp {^sg13g2_(buf|inv|slgcp)} [[$cell getMaster] getName]] && [$cell getPlacementStatus] eq "PLACED"} {
      $cell setPlacementStatus FIRM
      incr tree_cells
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr tree_cells
  }
}
utl::info FLW 947 "$tree_cells clock tree cells fixed in place for the trim."

# SHORTEST LINES
# The lines come from the netlist at their last trimmed length, which set t20's base
# by line C and put 1.1 ns of chains into every tree. Each line starts from a single
# strong cell, which also drives the long wire to its copy gate.
set offsets {s 0.0 a 0.0 b 0.5 c 1.0}
foreach line {b c} {
  set_line $line {sg13g2_buf_8}
}
estimate_parasitics -placement

# BRANCH CHAINS
# Each tree's branches are balanced to its own latest branch, and the lines set the
# offsets between the trees afterwards. Hoists are sized first, level by level, so
# that the branches below them see their delay.
set targets {}
set depths 0
foreach tree $trees {
  set latest 0.0
  foreach entry $tree_branches($tree) {
    lassign $entry pin leaves kind depth
    set depths [expr {max($depths, $depth + 1)}]
    if {$kind eq "branch"} {
      set latest [expr {max($latest, [centre $leaves])}]
    }
  }
  dict set targets $tree $latest
}

# The hoists above each entry, from the entries' order and depths.
foreach tree $trees {
  set stack {}
  set ancestors($tree) {}
  set index 0
  foreach entry $tree_branches($tree) {
    lassign $entry pin leaves kind depth
    set stack [lrange $stack 0 [expr {$depth - 1}]]
    lappend ancestors($tree) $stack
    if {$kind eq "hoist"} {
      lappend stack $index
    }
    incr index
  }
}

# A branch without a chain of its own or above it cannot come earlier, so a tree's
# target follows its latest such branch: t23's pipeline registers of copy A ended
# 200 ps after the target, and the rest of the tree stayed short of them.
proc chained {tree index} {
  global chains
  return [expr {[dict exists $chains $tree $index] && [llength [lindex [dict get $chains $tree $index] 0]]}]
}

proc raise_targets {} {
  global trees tree_branches ancestors targets
  foreach tree $trees {
    set index 0
    foreach entry $tree_branches($tree) ancestry $ancestors($tree) {
      lassign $entry pin leaves kind
      if {$kind eq "branch" && ![chained $tree $index]} {
        set free 1
        foreach above $ancestry {
          if {[chained $tree $above]} {
            set free 0
          }
        }
        if {$free} {
          dict set targets $tree [expr {max([dict get $targets $tree], [centre $leaves])}]
        }
      }
      incr index
    }
  }
}

set chains {}
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  raise_targets
  for {set level 0} {$level < $depths} {incr level} {
    set level_changed 0
    foreach tree $trees {
      set entries $tree_branches($tree)
      for {set index 0} {$index < [llength $entries]} {incr index} {
        lassign [lindex $entries $index] pin leaves kind depth
        if {$depth != $level} {
          continue
        }
        if {$kind eq "hoist"} {
          set error [expr {[dict get $targets $tree] - [latest_below $entries $index]}]
        } else {
          set error [expr {[dict get $targets $tree] - [centre $leaves]}]
        }
        if {abs($error) < 0.012} {
          continue
        }
        set cells {}
        set nominal 0.0
        if {[dict exists $chains $tree $index]} {
          lassign [dict get $chains $tree $index] cells nominal
        }
        if {$nominal + $error < 0.012 && ![llength $cells]} {
          continue
        }
        # A chain delays by more than its steps add up to, since its first cell takes the
        # slew of a tree leaf: t25's two cells in front of copy A's pipeline gate added
        # 0.42 ns for 0.22 ns of steps, and the branch swung between that chain and none
        # in every round. The correction is scaled by the chain's measured ratio.
        set scale 1.0
        if {[llength $cells]} {
          set input [get_pins [[lindex $cells 0] getName]/A]
          set measured [expr {[arrival $pin] - [arrival $input]}]
          set scale [expr {min(3.0, max(0.5, $measured / max($nominal, 0.05)))}]
        }
        lassign [compose [expr {$nominal + $error / $scale}]] masters total
        set cells [set_chain $pin $cells $masters clock_trim_${tree}_${index}]
        dict set chains $tree $index [list $cells $total]
        incr level_changed
      }
    }
    if {$level_changed} {
      estimate_parasitics -placement
    }
    incr changed $level_changed
  }
  source $::env(KEELSON_FLOW)/fence_buffers.tcl
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 942 "Branch round $round: $changed chains changed."
  if {!$changed} {
    break
  }
}
set chain_count 0
set chain_branches {}
dict for {tree tree_chains} $chains {
  dict for {index entry} $tree_chains {
    set length [llength [lindex $entry 0]]
    incr chain_count $length
    if {$length} {
      dict incr chain_branches $tree
    }
  }
}

# Every tree is set to one reference, copy A's earliest feasible mean: no line may
# become shorter than its end cell. A line whose last cell changes can move by far more
# than the error it corrects (t20's line B went from 11 ps off to +277 and -254 ps in
# turn), so each line's best measured composition is kept and put back after the
# rounds if the last one is worse.
proc line_errors {figures} {
  global offsets
  set reference -1e9
  foreach line {s a b c} {
    set mean [lindex [dict get $figures $line] 2]
    set reference [expr {max($reference, $mean - [line_excess $line] - [dict get $offsets $line])}]
  }
  return [dict map {line offset} $offsets {
    expr {$reference + $offset - [lindex [dict get $figures $line] 2]}
  }]
}

# The end cell's delay for each size it can take, measured in place.
proc tail_delays {line kinds} {
  set inst [sta::sta_to_db_inst [lindex [line_cells $line] end]]
  set original [[$inst getMaster] getName]
  set delays {}
  foreach kind $kinds {
    swap_cell $inst $kind
    dict set delays $kind [line_tail $line]
  }
  swap_cell $inst $original
  return $delays
}

# Rounds of line changes, the best composition of each line put back, and the new
# cells legalized. A second pass corrects what legalization moved (t23: the means
# ended 22 and 42 ps off after it).
proc trim_lines {pass rounds} {
  global best_lines
  set best_lines {}
  for {set round 0} {$round < $rounds} {incr round} {
    set line_error [line_errors [measure_trees]]
    set changed 0
    set errors {}
    foreach line {s a b c} {
      set error [dict get $line_error $line]
      lappend errors "[string toupper $line] [format %.0f [expr {$error * 1000}]] ps"
      if {[has_line $line] && (![dict exists $best_lines $line] || abs($error) < [lindex [dict get $best_lines $line] 0])} {
        dict set best_lines $line [list [expr {abs($error)}] [lmap cell [line_cells $line] {get_property $cell ref_name}]]
      }
      if {abs($error) < 0.008 || (![has_line $line] && $error < 0.0)} {
        continue
      }
      incr changed
      # A new line is measured in the next round, since its end cell moves the mean too.
      if {![has_line $line]} {
        add_line $line
        continue
      }
      # After legalization the end cell keeps its size, since on its long wire a change
      # of size moved t26's tree S by up to 135 ps. Tree S still swings by 130 ps for one
      # cell more or less at its root (t28), so its line can stay 60 ps off.
      set kinds {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
      if {$pass > 1} {
        set kinds [get_property [lindex [line_cells $line] end] ref_name]
      }
      set tails [tail_delays $line $kinds]
      set nominal [line_nominal $line]
      lassign [compose_line [expr {$nominal + $error}] $tails] masters
      set_line $line $masters
    }
    estimate_parasitics -placement
    utl::info FLW 943 "Line pass $pass round $round: $changed lines changed, errors [join $errors { }]."
    if {!$changed} {
      break
    }
  }

  set line_error [line_errors [measure_trees]]
  foreach line {s a b c} {
    if {![has_line $line] || ![dict exists $best_lines $line]} {
      continue
    }
    set error [dict get $line_error $line]
    lassign [dict get $best_lines $line] best_error masters
    if {$best_error < abs($error)} {
      set_line $line $masters
      utl::info FLW 946 "Line [string toupper $line] set back to its best round: [format %.0f [expr {$best_error * 1000}]] ps off, against [format %.0f [expr {$error * 1000}]] ps."
    }
  }

  # The new cells join the band or bank region they stand in, and every cell gets its
  # supply pins before the lines are marked again.
  global_connect
  foreach line {s a b c} {
    if {[has_line $line]} {
      foreach cell [line_cells $line] {
        [sta::sta_to_db_inst $cell] setDoNotTouch 1
      }
    }
  }
  source $::env(KEELSON_FLOW)/fence_buffers.tcl
  detailed_placement
  estimate_parasitics -placement
}

trim_lines 1 6
trim_lines 2 3

# FIXED CHAINS AND LINES
# The legalization after timing repair moved t19's chain cells by up to 140 um, which
# made DMEM bank 2's read registers 0.79 ns late and widened tree S from 258 to 915 ps.
# Once legal, the chains and lines stay where the trim measured them.
dict for {tree tree_chains} $chains {
  dict for {index entry} $tree_chains {
    foreach inst [lindex $entry 0] {
      $inst setPlacementStatus FIRM
    }
  }
}
foreach line {s a b c} {
  if {[has_line $line]} {
    foreach cell [line_cells $line] {
      [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
    }
  }
}
check_placement
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_2_trim.odb

# OTHER CORNERS
set results(slow) [measure_trees]
set ::env(KEELSON_TRIM_PROBE) $::env(RESULTS_DIR)/4_2_trim.odb
foreach other {typ fast} {
  set ::env(KEELSON_TRIM_CORNER) $other
  set ::env(KEELSON_TRIM_FIGURES) $::env(OBJECTS_DIR)/trim_$other.txt
  file delete -force $::env(KEELSON_TRIM_FIGURES)
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 [info script] \
    >& $::env(LOG_DIR)/trim_$other.log
  set file [open $::env(KEELSON_TRIM_FIGURES)]
  set results($other) [read $file]
  close $file
  if {[dict size $results($other)] != 4} {
    error "no figures from the $other corner"
  }
}
unset ::env(KEELSON_TRIM_CORNER)

# REPORT
# Limits: window edges 50 ps apart at every corner, mean offsets of 500 ps within
# 25 ps and tree S within 25 ps of A at the slow corner, skew in each tree at most
# 250 ps.
set lines [list "Register clock arrivals in ns, without derates, placement parasitics." ""]
lappend lines [format "%-6s %-4s %6s %8s %8s %8s %6s" corner tree count earliest latest mean skew]
set misses {}
foreach corner {slow typ fast} {
  set figures $results($corner)
  foreach tree $trees {
    lassign [dict get $figures $tree] earliest latest mean count
    set skew [expr {$latest - $earliest}]
    lappend lines [format "%-6s %-4s %6d %8.3f %8.3f %8.3f %6.3f" $corner [string toupper $tree] $count $earliest $latest $mean $skew]
    if {$skew > 0.250} {
      lappend misses "$corner: skew in tree [string toupper $tree] [format %.0f [expr {$skew * 1000}]] ps"
    }
  }
  foreach {early late} {a b b c} {
    set gap [expr {[lindex [dict get $figures $late] 0] - [lindex [dict get $figures $early] 1]}]
    lappend lines [format "%-6s window gap %s to %s %.0f ps" $corner [string toupper $early] [string toupper $late] [expr {$gap * 1000}]]
    if {$gap < 0.050} {
      lappend misses "$corner: [string toupper $late] starts [format %.0f [expr {$gap * 1000}]] ps after [string toupper $early] ends"
    }
  }
}
set slow $results(slow)
foreach {early late offset} {a b 0.5 b c 0.5 a s 0.0} {
  set difference [expr {[lindex [dict get $slow $late] 2] - [lindex [dict get $slow $early] 2]}]
  lappend lines [format "slow   mean %s - %s %.0f ps" [string toupper $late] [string toupper $early] [expr {$difference * 1000}]]
  if {abs($difference - $offset) > 0.025} {
    lappend misses "slow: mean [string toupper $late] - [string toupper $early] [format %.0f [expr {$difference * 1000}]] ps"
  }
}
lappend lines "" "Before trimming, slow corner:"
foreach tree $trees {
  lassign [dict get $before $tree] earliest latest mean count
  lappend lines [format "%-6s %-4s %6d %8.3f %8.3f %8.3f %6.3f" slow [string toupper $tree] $count $earliest $latest $mean [expr {$latest - $earliest}]]
}
lappend lines "" "Delay lines:"
foreach line {s a b c} {
  if {[has_line $line]} {
    lappend lines "  [string toupper $line]: [lmap cell [line_cells $line] {string map {sg13g2_ {}} [get_property $cell ref_name]}]"
  }
}
lappend lines "" "Branch chains:"
foreach tree $trees {
  set count [expr {[dict exists $chain_branches $tree] ? [dict get $chain_branches $tree] : 0}]
  lappend lines "  [string toupper $tree]: $count of [llength $tree_branches($tree)] branches"
}
lappend lines "  $chain_count cells in all"
lappend lines ""
if {[llength $misses]} {
  lappend lines "result: fail" {*}[lmap miss $misses {string cat "  " $miss}]
} else {
  lappend lines "result: pass"
}
set report [open $::env(KEELSON_REPORTS)/trim.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
