# Hold met in both modes at both corners after the tree's repair, on every path and on
# each copy's pad paths. Setup in scan shift and on each copy's pad paths is read and
# reported but does not stop the flow, as the setup miss of the whole design does not.
# A missing or unparsed line fails.
BEGIN {
  FS = " = "
  split("slow fast", corners, " ")
  split("a b c", copies, " ")
  for (j in corners) {
    corner = corners[j]
    gated["func_final_hold_wns_" corner "_ns"] = 1
    gated["scan_shift_final_hold_wns_" corner "_ns"] = 1
    reported["scan_shift_final_setup_wns_" corner "_ns"] = 1
    for (i in copies) {
      gated["func_final_port_hold_copy_" copies[i] "_" corner "_ns"] = 1
      reported["func_final_port_setup_copy_" copies[i] "_" corner "_ns"] = 1
    }
  }
}

($1 in gated) || ($1 in reported) {
  seen[$1] = 1
  if ($2 !~ /^-?[0-9]+\.[0-9]+$/) {
    print "unparsed: " $0
    failed = 1
  } else if ($2 + 0 < 0) {
    if ($1 in gated) {
      print "miss: " $0
      failed = 1
    } else {
      print "setup miss, reported: " $0
    }
  }
}

END {
  for (name in gated) {
    if (!(name in seen)) {
      print "missing: " name
      failed = 1
    }
  }
  for (name in reported) {
    if (!(name in seen)) {
      print "missing: " name
      failed = 1
    }
  }
  if (failed) {
    exit 1
  }
  print "hold: pass"
}
