# Pin placement

source flow/load.tcl
load_layout $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# read the pin order
array set pins {west {} east {}}
set file [open $::env(PIN_ORDER)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line edge layer name
  lappend pins($edge) [list $name $layer]
}
close $file

# spread each edge evenly over the core height
set margin $::env(CORE_MARGIN)
set span [expr {$die_height - 2 * $margin}]
foreach edge {west east} {
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  set count [llength $pins($edge)]
  set pitch [expr {$span / $count}]
  set index 0
  foreach pin $pins($edge) {
    lassign $pin name layer
    set y [expr {$margin + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts [format "placed %d pins on the %s edge at %.3f um" $count $edge $pitch]
}

# every port must have a place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is missing from $::env(PIN_ORDER)"
  }
}

save_layout $::env(OUTPUT_DB)
