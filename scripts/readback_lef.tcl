# Integration trial of the abstract

set_thread_count $::env(THREADS)
set top $::env(TOP)
set margin $::env(HARNESS_MARGIN)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# technology and abstract alone
read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
set db [ord::get_db]
set master [$db findMaster $top]
if {$master eq "NULL"} {
  error "no macro $top in $::env(BLOCK_LEF)"
}
set dbu [[$db getTech] getDbUnitsPerMicron]

# harness die around the block
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip ${top}_harness]
set offset [expr {round($margin * $dbu)}]
set die_width [expr {[$master getWidth] + 2 * $offset}]
set die_height [expr {[$master getHeight] + 2 * $offset}]
$block setDieArea [odb::Rect 0 0 $die_width $die_height]
set instance [odb::dbInst_create $block $master u_$top]
$instance setOrigin $offset $offset
$instance setPlacementStatus FIRM
puts [format "harness %.3f x %.3f um, block at %.3f %.3f um" \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] $margin $margin]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Find the edge that a pin's shape touches, or none.
proc edge_of {box width height} {
  set touched {}
  if {[$box xMin] <= 0} { lappend touched west }
  if {[$box xMax] >= $width} { lappend touched east }
  if {[$box yMin] <= 0} { lappend touched south }
  if {[$box yMax] >= $height} { lappend touched north }
  expr {[llength $touched] == 1 ? [lindex $touched 0] : ""}
}

# harness pins on the same edge, layer and track
set pins 0
set off_edge 0
set off_track 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$mterm getName]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set edge [edge_of $box [$master getWidth] [$master getHeight]]
  if {$edge eq ""} {
    puts "FAIL: pin $name touches no single edge of the block"
    incr off_edge
    continue
  }
  set net [odb::dbNet_create $block $name]
  set port [odb::dbBTerm_create $net $name]
  $port setIoType [$mterm getIoType]
  [$instance findITerm $name] connect $net
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu + $margin}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu + $margin}]
  switch $edge {
    west { set x 0.0 }
    east { set x [expr {double($die_width) / $dbu}] }
    south { set y 0.0 }
    north { set y [expr {double($die_height) / $dbu}] }
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr pins

  # The chip's router reaches a block's pin along a track of its layer, so the pin's center must lie on one.
  set grid [$block findTrackGrid [$box getTechLayer]]
  if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
    set center [expr {([$box yMin] + [$box yMax]) / 2 + $offset}]
    set tracks [$grid getGridY]
  } else {
    set center [expr {([$box xMin] + [$box xMax]) / 2 + $offset}]
    set tracks [$grid getGridX]
  }
  if {$center ni $tracks} {
    puts "FAIL: pin $name lies on no $layer track"
    incr off_track
  }
}
puts "wired $pins signal pins to the harness edges, $off_track of them off their tracks"
if {$off_edge} {
  error "$off_edge pins of the abstract lie on no single edge"
}

# route without timing
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set start [clock milliseconds]
global_route -critical_nets_percentage 0 -verbose
set layers [split $::env(SIGNAL_LAYERS) -]
if {[catch {detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
  -output_drc $report_dir/route_drc.rpt -no_timing -verbose 1}]} {
  puts "FAIL: the detailed router stopped before the end"
  exit 1
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# Count the markers of a rule report. A report that was not written fails the trial.
proc count_markers {path} {
  if {![file exists $path]} {
    puts "FAIL: no report $path"
    exit 1
  }
  set file [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# markers, opens and unrouted nets
set markers [count_markers $report_dir/route_drc.rpt]
drt::check_drc -output_file $report_dir/check_drc.rpt
set checked [count_markers $report_dir/check_drc.rpt]
set opens [check_wiring -verbose]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
write_def $report_dir/harness.def

# write the figures, then judge them
set figures [list \
  harness_width_um [expr {double($die_width) / $dbu}] \
  harness_height_um [expr {double($die_height) / $dbu}] \
  pins $pins \
  route_seconds $seconds \
  pins_off_track $off_track \
  router_markers $markers \
  drc_markers $checked \
  opens $opens \
  unrouted_nets [llength $unrouted]]
set file [open $::env(OUTPUT) w]
foreach {name value} $figures {
  puts $file "$name $value"
  puts "$name $value"
}
close $file

set failures 0
foreach {name value} $figures {
  if {$name in {pins_off_track router_markers drc_markers opens unrouted_nets} && $value != 0} {
    puts "FAIL: $name $value"
    incr failures
  }
}
if {[llength $unrouted]} {
  puts "unrouted: [lrange $unrouted 0 19]"
}
if {$failures} {
  error "the abstract did not route clean in the harness"
}
puts "PASS: $pins pins routed in the harness with no marker, open or unrouted net"
