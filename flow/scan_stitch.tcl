source $::env(KEELSON_FLOW)/scan_check.tcl

# RESET NETS
# Held from timing-driven placement's repair by place_resets.tcl, and given buffer trees
# below.
foreach net [concat $::held_reset_nets $::held_ring_nets] {
  $net setDoNotTouch 0
}

# CHAINS BY CLOCK TREE
# Each chain holds the flops of one clock tree, so that no chain needs a lockup latch:
# trees A, B and C are offset by 0.5 ns steps. A flop's tree is the root buffer that its
# clock pin traces back to; the few u_clocks flops on a copy's tree go with that copy.
set start [clock milliseconds]
set block [ord::get_db_block]
set ::scan_tree_of_net {}
set placed {0 {} 1 {} 2 {} 3 {}}
set lost {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set tree [clock_tree [$inst findITerm CLK]]
  if {$tree eq ""} {
    lappend lost [plain_name $inst]
    continue
  }
  dict lappend placed [lsearch $::scan_chain_trees $tree] [concat [centre $inst] $inst]
}
if {[llength $lost]} {
  utl::error FLW 925 "[llength $lost] scan flops trace to no clk tree root, such as [lindex $lost 0]."
}

# PLACEMENT ORDER
# Serpentine through stripes of eight rows from the north edge, where the scan pads
# are, starting each chain at the end of its first stripe nearer its scan input.
set stripe [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core [$block getCoreArea]
set order {}
foreach chain {0 1 2 3} {
  set east [expr {2 * [lindex [centre [find_plain_inst u_pads/u_pad_gpio$chain]] 0] > [$core xMin] + [$core xMax]}]
  set stripes {}
  foreach item [dict get $placed $chain] {
    dict lappend stripes [expr {([$core yMax] - [lindex $item 1]) / $stripe}] $item
  }
  set flops {}
  foreach index [lsort -integer [dict keys $stripes]] {
    lappend flops {*}[lsort -integer -index 0 [expr {$east ? "-decreasing" : "-increasing"}] [dict get $stripes $index]]
    set east [expr {!$east}]
  }

  # A chain that ends on a synchronizer's first stage puts that flop's Q on a pad path,
  # which the crossings check fails; the nearest other flop takes the last place.
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [first_stage [lindex $flops $last 2]]} {
    incr last -1
  }
  dict set order $chain [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
}

# SCAN INPUT GATES
# Each scan input enters its chain through an AND with test_mode. In flight test_mode is
# 0, so the pad's functional net has no path into the chain, and in scan shift the hold
# delay that the chain's clock insertion calls for goes on the gate's own net.
set test_mode_net [[[find_plain_inst u_pads/u_pad_test_mode] findITerm p2c] getNet]
set scan_inputs {}
foreach chain {0 1 2 3} prefix {u_copy_a/ u_copy_b/ u_copy_c/ shared_} {
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] ${prefix}scan_in_gate$chain]
  $gate setLocation {*}[lrange [lindex [dict get $order $chain] 0] 0 1]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect [[[find_plain_inst u_pads/u_pad_gpio$chain] findITerm p2c] getNet]
  [$gate findITerm B] connect $test_mode_net
  set net [odb::dbNet_create $block ${prefix}scan_in$chain]
  [$gate findITerm X] connect $net
  lappend scan_inputs $net
}

# STITCHING
# Each chain runs from its scan input gate through SCD and Q to the scan input of its
# output multiplexer in the pads, which held a tie cell until now.
foreach chain {0 1 2 3} {
  set previous [lindex $scan_inputs $chain]
  set index 0
  foreach item [dict get $order $chain] {
    set flop [lindex $item 2]
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_$index]
      $q connect $previous
    }
    incr index
  }

  set scan_out [[find_plain_inst u_pads/u_scan_out$chain] findITerm A1]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

# SCAN ENABLE TREES
# Repair of the whole scan enable net took over an hour, so each tree gets its own
# buffer tree here, at most eight loads a net as the kit's Liberty allows. Loads are
# split by placement, each buffer stands on the load nearest its group's centre, and a
# buffer never drives two trees' loads, so that a strike on one buffer reaches one copy.
set ::scan_fanout 8

proc split_groups {items} {
  set count [llength $items]
  set groups [expr {($count + $::scan_fanout - 1) / $::scan_fanout}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [split_groups [lrange $sorted 0 $cut-1]] [split_groups [lrange $sorted $cut end]]]
}

proc drive_group {group prefix name master {kind scan_enable}} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach item $group {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set nearest [lindex [lsort -real -index end [lmap item $group {
    list {*}[lrange $item 0 1] [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
  }]] 0]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}${kind}_buffer_$name]
  $buffer setLocation [lindex $nearest 0] [lindex $nearest 1]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${prefix}${kind}_$name]
  [$buffer findITerm X] connect $net
  foreach item $group {
    set load [lindex $item 2]
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
  }
  incr ::tree_buffers
  return [list {*}[lrange $nearest 0 1] [$buffer findITerm A]]
}

set scan_enable [[find_plain_inst u_clocks/u_gate_a] findITerm SCE]
set root_net [$scan_enable getNet]
set loads {0 {} 1 {} 2 {} 3 {}}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set tree [clock_tree [$inst findITerm CLK]]
  if {$tree ne ""} {
    dict lappend loads [lsearch $::scan_chain_trees $tree] [concat [centre $inst] $iterm]
  }
}
foreach chain {0 1 2 3} {
  foreach item [dict get $order $chain] {
    dict lappend loads $chain [lreplace $item 2 2 [[lindex $item 2] findITerm SCE]]
  }
}

set ::tree_buffers 0
foreach chain {0 1 2 3} prefix {u_copy_a/ u_copy_b/ u_copy_c/ shared_} {
  set items [dict get $loads $chain]
  set level 1
  set counts {}
  while {[llength $items] > $::scan_fanout} {
    set master [expr {$level == 1 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
    set index 0
    set items [lmap group [split_groups $items] {
      drive_group $group $prefix ${level}_[incr index] $master
    }]
    lappend counts $index
    incr level
  }
  set top [drive_group $items $prefix root sg13g2_buf_8]
  [lindex $top 2] connect $root_net
  lappend counts 1
  utl::info FLW 921 "Scan enable of chain $chain: $level levels of [join $counts {, }] buffers, leaves first."
}
set scan_buffers $::tree_buffers

# RESET AND RING TREES
# Each held net gets a tree like the scan enable's. Its buffers carry the name of the
# copy or block whose flops they drive, so that they join its band.
set reset_index 0
set ring_index 0
foreach net [concat $::held_reset_nets $::held_ring_nets] {
  set name [$net getName]
  set prefix [expr {[regexp {^(u_copy_[abc]/|u_ring/)} $name -> owner] ? $owner : "shared_"}]
  if {[lsearch -exact $::held_ring_nets $net] >= 0} {
    set kind ring[incr ring_index]
  } else {
    set kind reset[incr reset_index]
  }
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [concat [centre [$iterm getInst]] $iterm]
    }
  }
  set ::tree_buffers 0
  set level 1
  while {[llength $items] > $::scan_fanout} {
    set master [expr {$level == 1 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
    set index 0
    set items [lmap group [split_groups $items] {
      drive_group $group $prefix ${level}_[incr index] $master $kind
    }]
    incr level
  }
  foreach item $items {
    if {[[lindex $item 2] getNet] eq "NULL"} {
      [lindex $item 2] connect $net
    }
  }
  utl::info FLW 923 "Held net $name: $::tree_buffers buffers in [expr {$level - 1}] levels."
}
connect_supplies

# CHECKS
report_faults "scan chains" [scan_chain_faults]
utl::info FLW 922 "Stitched four chains and $scan_buffers scan enable buffers in [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s."
