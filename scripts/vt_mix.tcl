#!/usr/bin/env tclsh
# Threshold mix of a netlist

lassign $argv netlist limit
set counts [dict create L 0 R 0 SL 0]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)\s} $line -> flavor]} {
    dict incr counts $flavor
  }
}
close $file

# report the shares and hold SLVT to its limit
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts stderr "no standard cells found in $netlist"
  exit 1
}
dict for {flavor count} $counts {
  puts [format "%-3s %7d cells %6.2f%%" ${flavor}VT $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts stderr [format "SLVT cells are %.2f%% of %d, over the limit of %s%%" $share $total $limit]
  exit 1
}
puts [format "SLVT share %.2f%% of %d cells is within %s%%" $share $total $limit]
