source $::env(KEELSON_FLOW)/plan.tcl

# PAD RING
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# PAD ORDER
# The previous part's order: south west to east, north west to east, east and west
# south to north. Supply pads are named; each signal pad is the one on its port.
# place_pad and place_pads take the database's names, place_bondpad the timer's.
set sides {
  IO_SOUTH {
    mem_cs_n[0] mem_cs_n[1] mem_oe_n mem_we_n mem_ale mem_a[19] mem_a[18] mem_a[17] mem_a[16]
    @iovdd_s0 @iovss_s0
    mem_ad[15] mem_ad[14] mem_ad[13] mem_ad[12] mem_ad[11] mem_ad[10] mem_ad[9] mem_ad[8]
    @vdd_s @vss_s
    mem_ad[7] mem_ad[6] mem_ad[5] mem_ad[4] mem_ad[3] mem_ad[2] mem_ad[1] mem_ad[0]
    @iovss_s1 @iovdd_s1
    mem_cb[5] mem_cb[4] mem_cb[3] mem_cb[2] mem_cb[1] mem_cb[0]
  }
  IO_NORTH {
    gpio[0] gpio[1] gpio[2] gpio[3] @vdd_n0 @vss_n0 gpio[4] gpio[5] gpio[6] gpio[7] gpio[8] @iovdd_n
    clk
    @iovss_n rst_n test_mode @vdd_n1 @vss_n1 rclk ring_rst_n ring_sel ring_di ring_do
  }
  IO_EAST {trst_n tck @vdd_e @vss_e tms tdi tdo}
  IO_WEST {spi_cs_n spi_sck spi_mosi spi_miso @vdd_w @vss_w uart0_tx uart0_rx uart1_tx uart1_rx}
}

proc pad_of {entry} {
  set block [ord::get_db_block]
  if {[string index $entry 0] eq "@"} {
    return [find_plain_inst u_pads/u_pad_[string range $entry 1 end]]
  }
  set port [$block findBTerm $entry]
  if {$port eq "NULL"} {
    error "no port $entry"
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      return [$iterm getInst]
    }
  }
  error "port $entry reaches no pad cell"
}

set all_pads {}
dict for {side entries} $sides {
  set pads [lmap entry $entries {pad_of $entry}]
  dict set placed $side $pads
  lappend all_pads {*}[lmap pad $pads {plain_name $pad}]
}

# The 37 south pads fill their side, with a 2 um I/O filler on each side of every
# supply pad, since some of the kit's supply pads break its rules where they abut
# another pad. flow/outline.tcl sizes the die for exactly these gaps.
set die [[ord::get_db_block] getDieArea]
set row_start [expr {[ord::dbu_to_microns [$die xMin]] + $io_offset + $::env(IO_LENGTH)}]
set row_end [expr {[ord::dbu_to_microns [$die xMax]] - $io_offset - $::env(IO_LENGTH)}]
set supply_gap 2.0
set x $row_start
set previous_supply 0
foreach entry [dict get $sides IO_SOUTH] pad [dict get $placed IO_SOUTH] {
  set supply [expr {[string index $entry 0] eq "@"}]
  if {($supply || $previous_supply) && $x > $row_start} {
    set x [expr {$x + $supply_gap}]
  }
  place_pad -row IO_SOUTH -location $x [$pad getName]
  set x [expr {$x + $::env(IO_WIDTH)}]
  set previous_supply $supply
}
if {abs($x - $row_end) > 0.01} {
  error "the south pads end at $x, not at the corner at $row_end"
}

# East and west are spread evenly.
foreach side {IO_EAST IO_WEST} {
  place_pads -row $side {*}[lmap pad [dict get $placed $side] {$pad getName}]
}

# The clk pad stands over the IMEM block's central gap, which carries its trunk. The
# pads west and east of it are spread evenly between it and the corners.
set north [dict get $placed IO_NORTH]
set clk_index [lsearch -exact $north [pad_of clk]]
set clk_centre [plan_central_gap_x]
set west_pitch [expr {($clk_centre - $row_start - $::env(IO_WIDTH) / 2.0) / $clk_index}]
set east_pitch [expr {($row_end - $::env(IO_WIDTH) / 2.0 - $clk_centre) / ([llength $north] - 1 - $clk_index)}]
set index 0
foreach pad $north {
  set pitch [expr {$index < $clk_index ? $west_pitch : $east_pitch}]
  set centre [expr {$clk_centre + ($index - $clk_index) * $pitch}]
  place_pad -row IO_NORTH -location [expr {round($centre - $::env(IO_WIDTH) / 2.0)}] [$pad getName]
  incr index
}

place_corners sg13g2_Corner

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach side {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $side {*}$fillers
}
connect_by_abutment

# BOND PADS
place_bondpad -bond $::env(IO_BONDPAD_NAME) $all_pads -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows
