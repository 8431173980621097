# Floorplan and macro placement

source flow/load.tcl
load_netlist $::env(NETLIST)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# add up cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Keep the outline that the specification derives, in whole sites and rows, so that a netlist change cannot move it.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Find the macros by master and instance name. Generate scopes may stand between the unit and the wrapper.
set patterns {
  {fakeram_256x128 {^u_color\.(?:\S+\.)?u_c([0-7])\.} C}
  {fakeram_256x128 {^u_depth\.(?:\S+\.)?u_d([01])\.} D}
  {fakeram_256x64 {^u_labels\.(?:\S+\.)?u_l([0-2])\.} L}
  {fakeram_256x64 {^u_planes\.(?:\S+\.)?u_p\.()} P}
  {fakeram7_64x256 {^u_fit\.(?:\S+\.)?u_m\.()} M}
  {fakeregfile_64x64 {^u_cluster\.(?:\S+\.)?u_acc([0-3])\.u_ac\.} AC}
  {fakeregfile_64x64 {^u_cluster\.(?:\S+\.)?u_acc([0-3])\.u_ap\.} AP}
}
array set macro {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach pattern $patterns {
    lassign $pattern kind expression label
    if {$master eq $kind && [regexp $expression [$inst getName] -> index]} {
      set macro($label$index) $inst
      set found 1
    }
  }
  if {!$found} {
    error "macro [$inst getName] ($master) has no place in the floorplan"
  }
}
# one accumulator pair for each lane, as many as the configuration has
set lanes [llength [array names macro AC*]]
if {$lanes != $::env(LANES)} {
  error "the netlist has $lanes accumulator pairs, and the configuration $::env(CONFIG) has $::env(LANES) lanes"
}
set expected {C0 C1 C2 C3 C4 C5 C6 C7 D0 D1 L0 L1 L2 P M}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend expected AC$lane AP$lane
}
foreach name $expected {
  if {![info exists macro($name)]} {
    error "macro $name not found in the netlist"
  }
}
if {[array size macro] != [llength $expected]} {
  error "found [array size macro] macros for [llength $expected] places"
}
puts "found [llength $expected] macros, $lanes accumulator pairs"

proc width_of {inst} {
  expr {double([[$inst getMaster] getWidth]) / [[$inst getBlock] getDbUnitsPerMicron]}
}
proc height_of {inst} {
  expr {double([[$inst getMaster] getHeight]) / [[$inst getBlock] getDbUnitsPerMicron]}
}

# Place one macro with its keep-out. Pins lie on the west edge in R0 and on the east edge in MY.
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set halo [expr {round($::env(MACRO_HALO) * [[$inst getBlock] getDbUnitsPerMicron])}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Keep the channel between a facing pair for buffers only, so that the placer leaves it to the wires at the macro pins.
proc block_channel {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# Start a stacked macro on the first row above the keep-outs of the one below it.
proc next_row {y} {
  expr {ceil(($y - $::core_bottom) / $::row_height - 1e-6) * $::row_height + $::core_bottom}
}

# lay out the two tiers of facing pairs
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(CHANNEL_WIDTH)
set gap [expr {2 * $::env(MACRO_HALO)}]
set tier_height [height_of $macro(C0)]
set north_y [expr {floor(($core_top - $tier_height - $core_bottom) / $row_height) * $row_height + $core_bottom}]
set south_y $core_bottom
set tiers [list \
  [list $north_y {C0} {C1}] [list $north_y {C2} {C3}] [list $north_y {D0} {D1}] \
  [list $south_y {C4} {C5}] [list $south_y {C6} {C7}] [list $south_y {L0 L1} {L2 P}]]
set north_x [expr {$core_left + $::env(PORT_ZONE_WIDTH)}]
set south_x $north_x
set south_top $core_bottom
foreach pair $tiers {
  lassign $pair y west east
  if {$y == $north_y} {
    set x $north_x
  } else {
    set x $south_x
  }

  # stack the west column with pins facing east
  set stack_y $y
  foreach name $west {
    set west_width [width_of $macro($name)]
    place_at $macro($name) $x $stack_y MY
    set stack_y [next_row [expr {$stack_y + [height_of $macro($name)] + $gap}]]
  }

  # stack the east column with pins facing west
  set east_x [expr {$x + $west_width + $channel}]
  set stack_y $y
  foreach name $east {
    set east_width [width_of $macro($name)]
    place_at $macro($name) $east_x $stack_y R0
    set stack_y [next_row [expr {$stack_y + [height_of $macro($name)] + $gap}]]
  }

  # block the channel as the macros landed on the track grid
  set boxes [lmap name [concat $west $east] {$macro($name) getBBox}]
  set channel_left [tcl::mathfunc::max {*}[lmap name $west {[$macro($name) getBBox] xMax}]]
  set channel_right [tcl::mathfunc::min {*}[lmap name $east {[$macro($name) getBBox] xMin}]]
  set channel_bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set channel_top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  block_channel [expr {double($channel_left) / $dbu}] [expr {double($channel_bottom) / $dbu}] \
    [expr {double($channel_right) / $dbu}] [expr {double($channel_top) / $dbu}]

  if {$y == $south_y} {
    set south_top [expr {max($south_top, double($channel_top) / $dbu)}]
  }

  set end [expr {$east_x + $east_width + $gap}]
  if {$y == $north_y} {
    set north_x $end
  } else {
    set south_x $end
  }
}
set tier_end [expr {max($north_x, $south_x) - $gap}]
if {$core_right - $tier_end < $::env(EAST_ZONE_WIDTH)} {
  error [format "tiers end at %.1f um, leaving %.1f um for the east zone" $tier_end [expr {$core_right - $tier_end}]]
}

# place the accumulator pairs facing each other across their lane
set band_bottom [expr {$south_top + $gap}]
set band_top [expr {$core_top - $tier_height - $gap}]
set band_height [expr {$band_top - $band_bottom}]
set accumulator_x [expr {$core_left + $::env(ACC_COLUMN) * ($core_right - $core_left)}]
set register_width [width_of $macro(AC0)]
set register_height [height_of $macro(AC0)]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set y [next_row [expr {$band_bottom + ($lane + 0.5) * $band_height / $lanes - $register_height / 2}]]
  place_at $macro(AC$lane) $accumulator_x $y MY
  place_at $macro(AP$lane) [expr {$accumulator_x + $register_width + $::env(ACC_LANE_WIDTH)}] $y R0
}

# place the moment memory with pins toward the fitter logic
set moment_x [expr {$core_right - $::env(EAST_ZONE_WIDTH) - [width_of $macro(M)]}]
set moment_y [next_row [expr {$band_bottom + ($band_height - [height_of $macro(M)]) / 2}]]
place_at $macro(M) $moment_x $moment_y R0

# record the starting figures
set report [open $::env(REPORT_DIR)/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "start_utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "middle_band_um %.3f %.3f" $band_bottom $band_top]
close $report
puts [format "core %.1f x %.1f um, start utilization %.2f%%" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# every macro must have landed inside the core
foreach name $expected {
  set box [$macro($name) getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name was placed outside the core"
  }
}

save_layout $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
