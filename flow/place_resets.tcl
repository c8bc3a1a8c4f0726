# RESET NETS
# Timing-driven placement's repair stopped on the shared logic's reset net, 973 loads from
# the IMEM channel to the DMEM strip (RSZ-2008, wire step options empty, t20), and the
# repair that it did finish strung each copy's reset through up to 17 buffers in series,
# fanout 8 each, 8.0 ns from the synchronizer to the last flops (t37: recovery -1.07 ns).
# Every net with 64 or more reset loads is therefore held from it, and scan_stitch.tcl
# gives each a buffer tree once global placement ends.
#
# The same repair stopped on the ring's frame load select, 356 loads in the pocket
# (RSZ-2008, r12). The ring runs on rclk at 40 ns, so each of its nets with 64 or more
# loads and no clock pin is held as well and gets the same kind of tree.
set ::held_reset_nets {}
set ::held_ring_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set resets 0
  set loads 0
  set clocks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    switch [[$iterm getMTerm] getName] {
      RESET_B { incr resets }
      CLK - GATE { incr clocks }
    }
  }
  if {$resets >= 64} {
    $net setDoNotTouch 1
    lappend ::held_reset_nets $net
  } elseif {$loads >= 64 && !$clocks && [string match u_ring/* [$net getName]]} {
    $net setDoNotTouch 1
    lappend ::held_ring_nets $net
  }
}
if {![llength $::held_reset_nets]} {
  utl::error FLW 960 "found no reset net to hold from placement's repair"
}
utl::info FLW 961 "[llength $::held_reset_nets] reset nets held from placement's repair: [lmap net $::held_reset_nets {$net getName}]."
utl::info FLW 962 "[llength $::held_ring_nets] ring nets held from placement's repair: [lmap net $::held_ring_nets {$net getName}]."

# Unbuffered, the held nets read -52.7 ns of recovery slack (t20), which set the scale of
# the timing-driven net weights, and placement oscillated near an overflow of 0.7. Their
# paths are therefore left out of timing for global placement only. This is no
# constraint: the next step reads the constraints again from the SDC file.
foreach net [concat $::held_reset_nets $::held_ring_nets] {
  set_false_path -through [get_nets [$net getName]]
}
