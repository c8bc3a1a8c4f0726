source $::env(KEELSON_FLOW)/plan.tcl

# NETS BELOW THE HAND CELLS
# The tree builder gets only the nets below the roots, the copy gates' drivers and the
# rclk and tck pads, with every net behind a unit gate or a clock inverter under them.
# Without the list it buffers the trunk from the clk pad to the hand cells again, and
# with it a gated net that is left out gets no tree.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[plain_name $inst] drives no net"
}

set ::clock_nets {}
set queue {}
foreach pin {u_clocks/u_root_s/X clock_drive_a/X clock_drive_b/X clock_drive_c/X
             u_pads/u_pad_rclk/p2c u_pads/u_pad_tck/p2c} {
  lappend queue [[sta::sta_to_db_pin [get_pins $pin]] getNet]
}

# The flow clones each clock inverter next to its loads after this hook, which
# renames the inverter's output net, so such nets are walked but left off the list.
# Each clone drives one load and needs no tree.
set inverted {}
set sinks 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[lsearch -exact $inverted $net] < 0} {
    lappend ::clock_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend queue [output_net $inst]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      lappend inverted [output_net $inst]
      lappend queue [output_net $inst]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      lappend queue [output_net $inst]
    } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
      incr sinks
    } else {
      error "[plain_name $inst] ($master) is neither a clock cell nor a register on [$net getName]"
    }
  }
}
utl::info FLW 940 "[llength $::clock_nets] clock nets below the hand cells, $sinks register and macro clock pins."

# TREE OPTIONS
# CTS_ARGS replaces the flow's own options, so the cluster size and buffer distance
# are repeated here. Liberty's fanout limit of 8 binds the tree too.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join [lmap net $::clock_nets {$net getName}]]]
