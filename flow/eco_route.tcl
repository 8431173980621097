# Metal-only ECO: route the touched nets around the fixed wiring

# The router moves the wires of nets that it was not asked to route, whatever their wire type, so every other net is
# made special here, its wires copied shape by shape into special wiring, and only the touched nets stay to be routed.
# This is a scratch session: its DEF gives the touched nets' wires, which are put into the patched DEF.
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

# the touched nets, which must exist and carry no wire
set touched {}
set file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the patched layout"
  }
  if {[$net getWire] ne "NULL"} {
    error "touched net $name still has wires"
  }
  dict set touched $name $net
}
close $file

# hold every other routed net as special wiring
set held 0
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "$held nets held as special wiring, [dict size $touched] nets to route"

# route the touched nets on the signal layers only
set bottom [lindex [split $::env(SIGNAL_LAYERS) -] 0]
set top [lindex [split $::env(SIGNAL_LAYERS) -] 1]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
global_route -congestion_report_file $::env(REPORT_DIR)/eco_route_congestion.rpt -verbose
set drc_report $::env(REPORT_DIR)/eco_route_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report -verbose 1

# count the router's violations and the touched nets left without wires
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set unrouted 0
dict for {name net} $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "touched net $name was not routed"
    incr unrouted
  }
}
puts "router violations $violations, unrouted nets $unrouted"
if {$violations || $unrouted} {
  error "the touched nets did not route clean"
}
write_def $::env(OUTPUT_DEF)
