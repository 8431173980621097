# Clock tree and timing repair

source flow/load.tcl
source flow/hold_classes.tcl
load_layout $::env(INPUT_DB)

set block [ord::get_db_block]
set db [ord::get_db]

# Put a buffer between each port and the logic that it meets, where synthesis left none. The clock ports get theirs from the tree.
# The buffers stay out of later repairs, which would take them out again on the tight port paths.
set clock_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  set constant 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      set constant 1
    } elseif {[$master isBlock] || ![get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
      set bare 1
    }
  }
  if {!$bare || $constant} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr port_buffers
}
puts "buffered $port_buffers ports"

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}

# Take the macros' clock pins off the tree, each with the nearest register that shares its clock net.
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers around them.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [pin_location $iterm] x y
    set nearest ""
    set best ""
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isClocked] || [[[$other getInst] getMaster] isBlock]} {
        continue
      }
      lassign [pin_location $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    if {$nearest eq ""} {
      error "no register shares the clock net of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend macro_pins [list $iterm $nearest]
    $iterm disconnect
  }
}
puts "took [llength $macro_pins] macro clock pins off the tree"

# build the trees of clk and ring_clk
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  {*}$::env(CTS_LIMITS)

# Hang each macro on a buffer of its own, fed from the net above its register's leaf buffer, so that it is clocked with the registers.
set index 0
foreach pair $macro_pins {
  lassign $pair iterm register
  set feed [$register getNet]
  foreach driver [$feed getITerms] {
    if {[$driver isOutputSignal] && [lsearch -exact $::env(CTS_BUFFERS) [[[$driver getInst] getMaster] getName]] >= 0} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set feed [$input getNet]
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(MACRO_CLOCK_BUFFER)] "clock_macro_buffer_$index"]
  set net [odb::dbNet_create $block "clock_macro_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [pin_location $iterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}

# Delay ring_clk at its root until its registers are clocked with the clk registers at the slow corner.
# Shift and capture drive both clocks from one tester source, and the 200 ps by which the short ring
# tree led the clk tree cost hold buffers on every path between the two clocks in those modes.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
set scene [lindex $::scene_names 0]
set target [mean_clock_arrival clk $scene]
set ring_net [[[$block findBTerm ring_clk] getNet] getName]
set delay_buffers 0
set arrival [mean_clock_arrival ring_clk $scene]
set step 0.0
while {$target - $arrival > $step / 2 && $delay_buffers < 40} {
  lassign [[$block findBTerm ring_clk] getFirstPinLocation] found x y
  insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -net $ring_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ring_clock_delay -net_name ring_clock_delay_net
  incr delay_buffers
  estimate_parasitics -placement
  set previous $arrival
  set arrival [mean_clock_arrival ring_clk $scene]
  set step [expr {$arrival - $previous}]
}
puts [format "delayed ring_clk by %d buffers to %.1f ps against %.1f ps of clk" $delay_buffers $arrival $target]

global_connect
detailed_placement
puts "hung $index macro clock pins on the register tree"

# Read the constraints again, so that the port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency
write_timing_figures $::env(REPORT_DIR)/cts_before_repair.txt

# repair setup and hold at both corners
repair_timing -setup
# Classify every end that the hold repair may pad. It pads ends well above its margin, so the record reaches 50 ps.
record_hold_misses 50
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
write_hold_classes $::env(REPORT_DIR)/hold_classes.txt
check_placement -verbose

# report timing at both corners
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min
report_design_area
write_timing_figures $::env(REPORT_DIR)/cts.txt

save_layout $::env(OUTPUT_DB)
