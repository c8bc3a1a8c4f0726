source $::env(SCRIPTS_DIR)/load.tcl
source $::env(KEELSON_FLOW)/plan.tcl
set mode $::env(KEELSON_MODE)
load_mode $::env(KEELSON_ODB) $mode
estimate_parasitics -placement
set lines [slack_lines ${mode}_final]

# SCAN SHIFT EXCEPTION
# The false path from the pads to the GPIO sampling stages holds only while those flops
# load SCD, so every one of them must see SCE at a constant 1.
if {$mode eq "scan_shift"} {
  set held 0
  set flops [get_cells {u_copy_*/u_periph/u_gpio/sample_o*}]
  foreach flop $flops {
    if {[sta::pin_sim_logic_value [get_pins [get_full_name $flop]/SCE]] eq "1"} {
      incr held
    }
  }
  if {![llength $flops] || $held != [llength $flops]} {
    error "SCE is held at 1 on $held of [llength $flops] GPIO sampling flops in scan shift"
  }
  lappend lines "scan_shift_gpio_sampling_sce_held = $held of [llength $flops]"
}

set report [open $::env(KEELSON_REPORTS)/cts_repair.rpt a]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
