source $::env(SCRIPTS_DIR)/load.tcl
source $::env(KEELSON_FLOW)/plan.tcl
set mode $::env(KEELSON_MODE)
load_mode $::env(KEELSON_ODB) $mode
estimate_parasitics -placement
set lines [slack_lines ${mode}_final]

# PAD PATHS BY COPY
# Each copy drives and samples the pads from its own registers, copy A 0.5 ns before
# the mean clock arrival and copy C 0.5 ns after it, so the three-cycle budgets are
# read for each copy apart.
proc worst_slack_between {from to delay corner} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -scenes $corner \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $delay path at $corner"
  }
  return [expr {[[lindex $paths 0] slack] * 1e9}]
}

if {$mode eq "func"} {
  set registers {a {} b {} c {}}
  foreach register [all_registers -cells] {
    if {[regexp {^u_copy_([abc])/u_periph/u_(xbus|gpio|boot|uart0|uart1)/} [get_full_name $register] -> copy]} {
      dict lappend registers $copy $register
    }
  }
  set inputs [get_ports {mem_ad[*] mem_cb[*] spi_miso}]
  foreach copy {a b c} {
    set cells [dict get $registers $copy]
    foreach corner {slow fast} {
      foreach delay {max min} check {setup hold} {
        set slack [expr {min([worst_slack_between $cells [all_outputs] $delay $corner], \
          [worst_slack_between $inputs $cells $delay $corner])}]
        lappend lines "func_final_port_${check}_copy_${copy}_${corner}_ns = [format %.3f $slack]"
      }
    }
  }
}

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
