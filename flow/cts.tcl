source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(KEELSON_FLOW)/plan.tcl

# COPY GATE DRIVERS
# A copy gate is a single-strength cell, and driving the tree's first wire itself it
# gave t20's trunks 1.0 ns of slew and 0.8 to 1.1 ns of delay. A strong buffer beside
# each gate takes that wire.
foreach copy {a b c} {
  set gate [find_plain_inst u_clocks/u_gate_$copy]
  set gclk [$gate findITerm GCLK]
  set net [$gclk getNet]
  set driver [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_16] clock_drive_$copy]
  set output [odb::dbNet_create [ord::get_db_block] clock_drive_${copy}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $output
  lassign [$gate getLocation] x y
  $driver setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  $driver setPlacementStatus PLACED
}
global_connect

source $::env(KEELSON_FLOW)/clock_nets.tcl

# INVERTERS
# Each clock inverter is cloned beside its registers, so the tree builder never buffers
# an inverted clock.
repair_clock_inverters

# TREE
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use sg13g2_dlygate4sd3_1
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement

# LEGALIZATION
# The tree's buffers join no group, so legalization pushes the ones that stand in a band
# or a bank region out of it; with the bands full it found no room for six of them
# (DPL-0036 in r07b). Each joins the region it stands in first, as repair buffers do.
source $::env(KEELSON_FLOW)/fence_buffers.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
estimate_parasitics -placement

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
