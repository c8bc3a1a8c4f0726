# HAND-OFF VIEWS OF ONE CORNER
# Run once for each corner, in a session of its own: with several corners loaded the
# fast timing model takes the slow corner's delays.
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set constraints $::env(KEELSON_ROOT)/constraints

read_db $::env(VIEWS_ODB)
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}

# CLOCKS ON THE BUILT TREE
# The constraints take their branch for the built tree, as after the tree in the flow:
# every clock is propagated, and the copy offsets come from the delay lines instead of
# ideal latencies on the copy gates.
set ::clock_tree_built 1
read_sdc $constraints/keelson_func.sdc

# PARASITICS
# Extracted afresh for the corner with the flow's rule file; the rules are nominal, so
# the corners differ in their cells only.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $views/keelson_$corner.spef
write_timing_model -library_name keelson_$corner -cell_name keelson $views/keelson_$corner.lib

# CORNER-FREE VIEWS
# The constraints of each mode are written flat from the session, so that a reader
# gets the propagated clocks without the project's scripts or its tree flag.
if {$corner eq "typ"} {
  write_verilog $views/keelson.v
  write_abstract_lef $views/keelson.lef
  write_def $views/keelson.def
  write_sdc -no_timestamp $views/keelson_func.sdc
  foreach mode {scan_shift mbist} {
    read_sdc -mode $mode $constraints/keelson_$mode.sdc
    set_mode $mode
    write_sdc -no_timestamp $views/keelson_$mode.sdc
  }
}
