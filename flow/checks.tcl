# Constraint, macro and supply checks of a placed design

source flow/load.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

# Read the constraints quietly. Any message here means an object that matches nothing or a command that failed.
with_output_to_variable messages {read_sdc $::env(SDC_FILE)}
if {[string trim $messages] ne ""} {
  fail "constraints of $::env(SDC_FILE) did not read cleanly:\n$messages"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# every endpoint constrained
check_setup -verbose > $::env(REPORT_DIR)/check_setup.txt
set file [open $::env(REPORT_DIR)/check_setup.txt]
set setup [string trim [read $file]]
close $file
if {$setup ne ""} {
  fail "constraint gaps in $::env(SDC_FILE):\n$setup"
}

# macros fixed, in the core, on the grid and apart
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "checked [llength $macros] macros"

# every supply pin on its net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are open"
}
# The cells are not yet legal, so only the grid itself is checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

if {$failures} {
  error "$failures checks failed"
}
puts "constraints, macros and supplies are clean"
