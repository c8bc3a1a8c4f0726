# Fails the routing stage on any antenna violation left after repair.
#   tclsh flow/antenna_report.tcl REPORT LOG
# REPORT is the router's last antenna report (drt_antennas.log) and LOG the stage's
# log, whose last ANT-0002 line is the same check's count of violating nets.
lassign $argv report_file log_file
foreach file [list $report_file $log_file] {
  if {![file isfile $file]} {
    puts "antennas: no file $file"
    exit 1
  }
}

set log [open $log_file]
set counted ""
while {[gets $log line] >= 0} {
  regexp {\[INFO ANT-0002\] Found (\d+) net violations\.} $line -> counted
}
close $log
if {$counted eq ""} {
  puts "antennas: no ANT-0002 count in $log_file"
  exit 1
}

# REPORT
# A net, its gate pins, each pin's layers and their ratios; a ratio over its limit ends
# in (VIOLATED). Any other line stops the check.
set nets {}
set net ""
set report [open $report_file]
set number 0
while {[gets $report line] >= 0} {
  incr number
  if {[regexp {^Net: (\S+)$} $line -> net]} {
    dict set nets $net 0
  } elseif {$net eq ""} {
    if {[string trim $line] ne ""} {
      puts "antennas: line $number of $report_file not read: $line"
      exit 1
    }
  } elseif {[regexp {^      Required ratio: +[0-9.]+ \((Gate area|Cumulative area|Side area|Cumulative side area)\) ?(\(VIOLATED\))?$} \
               $line -> rule violated]} {
    if {$violated ne ""} {
      dict incr nets $net
    }
  } elseif {![regexp {^(  Pin: +\S+ \(\S+\)|    Layer: \S+|      (Partial|Cumulative) area ratio: +[0-9.]+|)$} $line]} {
    puts "antennas: line $number of $report_file not read: $line"
    exit 1
  }
}
close $report

set violating 0
dict for {net ratios} $nets {
  if {$ratios} {
    incr violating
    if {$violating <= 10} {
      puts "antennas: $net breaks $ratios ratios"
    }
  }
}
if {$violating != $counted} {
  puts "antennas: $report_file lists $violating violating nets, $log_file counts $counted"
  exit 1
}
puts "antennas: $violating nets violate after repair"
exit [expr {$violating > 0}]
