#!/usr/bin/env tclsh
# Floorplan with every twentieth cell left out

lassign $argv source target
set kept 0
set dropped 0

# drop every twentieth standard cell of the components, and keep the macros
set in [open $source]
set out [open $target w]
set inside 0
while {[gets $in line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set inside 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    if {![string match fake* $master]} {
      incr kept
      if {$kept % 20 == 0} {
        incr dropped
        continue
      }
    }
  }
  puts $out $line
}
close $in
close $out
if {$dropped == 0} {
  puts stderr "no cells found in $source"
  exit 1
}
puts "left out $dropped of $kept cells in $target"
