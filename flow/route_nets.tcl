source $::env(KEELSON_FLOW)/plan.tcl

# ANTENNA DIODES ON HELD NETS
# The antenna repair after detailed routing may not put a diode on a net marked
# do-not-touch (ODB-0373 on rst_n_core), and no later step resizes or buffers, so the
# marks on nets are lifted for good.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# DECAP
# Activ and GatPoly fell short of their global density on a test stream of r10 (AFil.g,
# GFil.g): the rows' free sites carry no diffusion or poly. Decap cells go into the free
# sites now, ahead of the wires, since placed after routing they break spacing to them.
# Gaps of an odd number of sites need the plain fill cells too (DPL-0002), so the rows
# are filled here and the fill stage finds them full.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    incr decaps
  }
}
utl::info FLW 952 "$decaps decap cells in the rows' free sites."
check_placement

# SUPPLIES
# Repair's cells and the decap cells join no supply net by themselves (r10: 5,200
# supply pins of hold buffers on no net).
connect_supplies
