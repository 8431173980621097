#!/usr/bin/env tclsh
# Layout with one stream pin moved out of order

lassign $argv source target
set pin {color_data[10]}
set shift 20000

# move the pin 20 um north, past its neighbours on the west edge
set in [open $source]
set out [open $target w]
set inside 0
set moved 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set inside [expr {$name eq $pin}]
  }
  if {$inside && [regexp {^(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$} $line -> head x y tail]} {
    set line "$head$x [expr {$y + $shift}]$tail"
    set inside 0
    set moved 1
  }
  puts $out $line
}
close $in
close $out
if {!$moved} {
  puts stderr "pin $pin not found in $source"
  exit 1
}
puts "moved $pin by $shift database units in $target"
