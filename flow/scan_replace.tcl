# SCAN FLOPS
# Every flop of the clk domain becomes sg13g2_sdfrbpq_1 before the grid is built, so
# that placement times the scan multiplexer. OpenROAD's scan_replace crashes on this
# kit once the grid exists, and picks its own cells, so the swap is done here in the
# database. The ring (rclk) and the TAP (tck) are not on chains and keep plain flops.
# SCD and SCE wait for stitching: the scan enable reaches every flop, and repair of a
# net that size before placement takes longer than the whole placement.
proc scan_candidates {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} {
      continue
    }
    if {[string match u_ring/* [plain_name $inst]] || [string match u_tap/* [plain_name $inst]]} {
      continue
    }
    lappend found $inst
  }
  return $found
}

proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
  set count 0
  foreach inst [scan_candidates $block] {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    incr count
  }
  utl::info FLW 901 "Swapped $count flops to sg13g2_sdfrbpq_1."
}
