# MACROS
# IMEM banks 0 to 3 along the north edge with their pins (bottom edge in the LEF)
# facing south into the channel, banks 4 to 7 below them facing south too, towards the
# copy bands, DMEM banks 0 to 3 mirrored along the south edge facing north. No macro is
# rotated. With the lower row facing north, every net of its pins had to cross that row
# through its three gaps, where global routing overflowed (r10, r11).
source $::env(KEELSON_FLOW)/plan.tcl

set sites [plan_macro_sites]
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  if {![regexp {^u_shared/u_(imem|dmem)_bank(\d+)/u_sram$} $name -> memory bank]
      || ![dict exists $sites $memory$bank]} {
    error "macro $name is no IMEM or DMEM bank of the plan"
  }
  lassign [dict get $sites $memory$bank] x y orientation
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
  lappend placed $memory$bank
}
if {[llength $placed] != [dict size $sites]} {
  error "placed [llength $placed] of [dict size $sites] macros ($placed)"
}
