source $::env(KEELSON_FLOW)/plan.tcl
source $::env(KEELSON_FLOW)/scan_replace.tcl
scan_replace_flops

source $::env(KEELSON_FLOW)/macros.tcl
source $::env(KEELSON_FLOW)/fences.tcl
