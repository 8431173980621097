# Timing repair on the routed layout

source flow/load.tcl
set ::clock_tree_built 1
load_layout $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)
write_timing_figures $::env(REPORT_DIR)/eco_before.txt

set block [ord::get_db_block]

proc state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc pins {net} {
  set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# note every cell and the pins of every signal net
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [state $inst]
}
array set net_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set net_before([$net getName]) [pins $net]
  }
}

# Repair on the routed wires, with the routes following each edit.
remove_fillers
global_route -start_incremental

# Repair slew and load with the mode pins free. Sign-off judges the nets that they hold constant too, which the repair skips under case analysis.
foreach sdc $::mode_sdcs {
  set_mode [mode_of $sdc]
  unset_case_analysis [get_ports $::env(MODE_PORTS)]
}
repair_design
load_constraints

# Repair timing on the failing ends only, a few cells at a time, so that the round stays small.
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) {*}$::env(ECO_SETUP_OPTIONS)
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)

# Lock the cells that kept their master and place, so that legalizing moves only the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && $cell_before($name) eq [state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed, or that reaches a new, resized or moved cell.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists net_before($name)] || $net_before($name) ne [pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && $cell_before($name) eq [state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "[dict size $touched] nets touched by the repair"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt

# route the touched nets again, if any
set drc_report $::env(REPORT_DIR)/eco_drc.rpt
file delete $drc_report
if {[dict size $touched]} {
  detailed_route \
    -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
    -output_drc $drc_report \
    -verbose 1
}
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "router violations $violations"

# fill the rows again, decoupling cells first
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose

# save the layout and the size of the repair
save_layout $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

set report [open $::env(REPORT_DIR)/eco.txt w]
puts $report "touched_nets [dict size $touched]"
puts $report "router_violations $violations"
close $report
