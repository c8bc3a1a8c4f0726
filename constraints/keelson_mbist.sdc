set sdc_root [expr {[info exists ::env(KEELSON_ROOT)] ? $::env(KEELSON_ROOT) : [pwd]}]
set clk_period 7.518
set io_strobe 1
set gpio_async 1

source $sdc_root/constraints/clocks.tcl

# MODE
# Memory BIST runs from the TAP with test_mode strapped low, as in flight.
set_case_analysis 0 [get_ports test_mode]

source $sdc_root/constraints/ports.tcl
source $sdc_root/constraints/crossings.tcl
