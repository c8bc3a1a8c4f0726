# CLOCK CELLS
# The root buffers, the delay lines and the reset glitch filters' delay chains of
# keelson_clocks keep their cells and sizes, or buffer removal and repair would strip
# or resize them. The copy gates need no mark: sg13g2_slgcp_1 comes in one size and
# is no buffer, and a marked gate would stop repair from buffering its enable.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_clocks\\/*} [$inst getName]]
      && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
if {![llength $kept]} {
  error "found no root buffer or delay cell in u_clocks"
}

# Repair cannot buffer a net with a marked load (RSZ-3006), and the filters sit on the
# rst_n net, so their nets are marked too. The clock nets need no mark, since repair
# leaves them to the tree builder.
foreach inst $kept {
  if {[string match {u_clocks\\/u_filter*} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
