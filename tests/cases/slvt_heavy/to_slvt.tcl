#!/usr/bin/env tclsh
# Layout with every other RVT logic cell made SLVT

lassign $argv source target

set in [open $source]
set out [open $target w]
set inside 0
set seen 0
set swapped 0
while {[gets $in line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set inside 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^(\s*- \S+ )(\S+)_ASAP7_75t_R( .*)$} $line -> head cell tail]
            && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    if {[incr seen] % 2 == 0} {
      set line "$head${cell}_ASAP7_75t_SL$tail"
      incr swapped
    }
  }
  puts $out $line
}
close $in
close $out
if {$swapped == 0} {
  puts stderr "no RVT logic cells found in $source"
  exit 1
}
puts "made $swapped of $seen RVT logic cells SLVT in $target"
