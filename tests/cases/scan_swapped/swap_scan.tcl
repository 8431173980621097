#!/usr/bin/env tclsh
# Scan netlist with two scan inputs swapped

lassign $argv source target
set first 100
set second 9000

set in [open $source]
set text [read $in]
close $in

# find the scan inputs of the two flops
set inputs [regexp -all -inline -indices {\.SI\(([^()]+)\)} $text]
set count [expr {[llength $inputs] / 2}]
if {$count <= $second} {
  puts stderr "only $count scan inputs in $source, need more than $second"
  exit 1
}
set first_range [lindex $inputs [expr {2 * $first + 1}]]
set second_range [lindex $inputs [expr {2 * $second + 1}]]
set first_net [string range $text {*}$first_range]
set second_net [string range $text {*}$second_range]

# swap them, the later one first so that the earlier indices still hold
set text [string replace $text {*}$second_range $first_net]
set text [string replace $text {*}$first_range $second_net]

set out [open $target w]
puts -nonewline $out $text
close $out
puts "swapped scan inputs [string trim $first_net] and [string trim $second_net] in $target"
