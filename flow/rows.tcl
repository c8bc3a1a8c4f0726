# ROWS
# Rows stop a halo short of every macro, and row pieces too short to hold a few cells
# are dropped, so that legalization never meets a sliver beside a macro.
source $::env(KEELSON_FLOW)/plan.tcl
cut_rows -halo_width_x $::plan(macro_halo) -halo_width_y $::plan(macro_halo) -row_min_width 10
