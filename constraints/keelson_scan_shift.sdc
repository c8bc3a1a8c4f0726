set sdc_root [expr {[info exists ::env(KEELSON_ROOT)] ? $::env(KEELSON_ROOT) : [pwd]}]
set clk_period 50.0
set io_strobe 0
set gpio_async 0

source $sdc_root/constraints/clocks.tcl

# MODE
# Scan shift holds test_mode and the scan enable on gpio[8] high, so every flop takes
# its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {gpio[8]}]

# The timer does not carry a constant from a bidirectional port through its pad, so
# the scan enable is also held at the pad's core-side output.
set_case_analysis 1 [get_pins u_pads/u_pad_gpio8/p2c]

source $sdc_root/constraints/ports.tcl
source $sdc_root/constraints/keelson_scan_ports.sdc
source $sdc_root/constraints/crossings.tcl
