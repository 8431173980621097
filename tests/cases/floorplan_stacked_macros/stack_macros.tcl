#!/usr/bin/env tclsh
# Layout with L1 stacked directly on L0, as the first floorplan had it

lassign $argv source target
set lower {u_labels.u_l0.g_macro.u_macro}
set upper {u_labels.u_l1.g_macro.u_macro}

# find where L0 ends and move L1 down onto it
set in [open $source]
set text [read $in]
close $in
if {![regexp "\\n\\s*- [string map {. \\.} $lower] fakeram_256x64 \\+ \\S+ \\( (-?\\d+) (-?\\d+) \\)" $text -> lower_x lower_y]} {
  puts stderr "$lower not found in $source"
  exit 1
}
set lower_top [expr {$lower_y + 42000}]
set out [open $target w]
set moved 0
foreach line [split $text "\n"] {
  if {[regexp "^(\\s*- [string map {. \\.} $upper] fakeram_256x64 \\+ \\S+ \\( )(-?\\d+) (-?\\d+)( \\).*)$" $line -> head x y tail]} {
    set line "$head$x $lower_top$tail"
    set moved 1
  }
  puts $out $line
}
close $out
if {!$moved} {
  puts stderr "$upper not found in $source"
  exit 1
}
puts "moved $upper onto $lower at y = $lower_top database units in $target"
