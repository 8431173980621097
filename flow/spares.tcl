# Spare cell clusters

source flow/load.tcl
load_layout $::env(INPUT_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc dbu {um} {
  expr {round($um * $::dbu)}
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# find the masters of the cluster
set kinds {}
foreach {kind name} $::env(SPARE_KINDS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name of kind $kind is not in the cell LEFs"
  }
  dict set kinds $kind $master
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  error "tie cell $::env(SPARE_TIE) is not in the cell LEFs"
}
foreach name [concat [dict values $::env(SPARE_KINDS)] $::env(SPARE_TIE)] {
  if {[get_property [lindex [get_lib_cells */$name] 0] dont_use]} {
    error "spare cell $name is on the dont-use list"
  }
}
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
if {$clock_net eq "NULL"} {
  error "no net on the clock port $::env(SPARE_CLOCK)"
}

# note the rows, the macros with their pin faces, and the channels
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Each box that a cluster must keep out of, as xMin yMin xMax yMax in database units.
set keep_out {}
set clearance [dbu $::env(SPARE_CLEARANCE)]
set halo [dbu $::env(MACRO_HALO)]
set face_depth [dbu $::env(SPARE_PIN_FACE_DEPTH)]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - $halo - $clearance}] [expr {[$box yMin] - $halo - $clearance}] \
    [expr {[$box xMax] + $halo + $clearance}] [expr {[$box yMax] + $halo + $clearance}]]

  # Keep the wires into the pins clear, in a band as deep as SPARE_PIN_FACE_DEPTH in front of the pin face.
  set pins_low ""
  set pins_high ""
  set pins_west 0
  set pins_east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] + [$pin xMax] < [$box xMin] + [$box xMax]} {
      incr pins_west
    } else {
      incr pins_east
    }
    set pins_low [expr {$pins_low eq "" ? [$pin yMin] : min($pins_low, [$pin yMin])}]
    set pins_high [expr {$pins_high eq "" ? [$pin yMax] : max($pins_high, [$pin yMax])}]
  }
  if {$pins_low eq ""} {
    continue
  }
  if {$pins_west >= $pins_east} {
    set face_left [expr {[$box xMin] - $face_depth}]
    set face_right [$box xMin]
  } else {
    set face_left [$box xMax]
    set face_right [expr {[$box xMax] + $face_depth}]
  }
  lappend keep_out [list $face_left [expr {$pins_low - $halo - $clearance}] $face_right [expr {$pins_high + $halo + $clearance}]]
}
set channels 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  incr channels
}
puts "keeping clusters off $macros macros, their pin faces and $channels channels"

# width of a cluster: its cells in two rows
set cells [concat [list tie $tie_master] $kinds]
set row_widths {0 0}
set cell_rows {}
foreach {kind master} $cells {
  set lower [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
  lappend cell_rows $kind $master $lower [lindex $row_widths $lower]
  lset row_widths $lower [expr {[lindex $row_widths $lower] + [$master getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# Find the row that starts at y and covers x1 to x2.
proc row_at {y x1 x2} {
  foreach row $::rows {
    lassign $row row_y row_left row_right orient
    if {$row_y == $y && $row_left <= $x1 && $row_right >= $x2} {
      return $orient
    }
  }
  return ""
}

# Snap a point to the rows and sites, and give the cluster's corner if the two rows are free there.
proc cluster_spot {x y} {
  set core_left [$::core xMin]
  set core_bottom [$::core yMin]
  set row [expr {round(double($y - $core_bottom) / $::row_height - 1)}]
  set bottom [expr {$core_bottom + $row * $::row_height}]
  set left [expr {$core_left + round(double($x - $::cluster_width / 2 - $core_left) / $::site_width) * $::site_width}]
  set right [expr {$left + $::cluster_width}]
  set top [expr {$bottom + 2 * $::row_height}]
  foreach box $::keep_out {
    lassign $box x1 y1 x2 y2
    if {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1} {
      return ""
    }
  }
  foreach lane {0 1} {
    if {[row_at [expr {$bottom + $lane * $::row_height}] $left $right] eq ""} {
      return ""
    }
  }
  list $left $bottom
}

# box of the middle 90% of a unit's cells
proc unit_box {pattern} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set count [llength $xs]
  if {$count < 20} {
    error "only $count cells match $pattern"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {int(0.05 * ($count - 1))}]
  set high [expr {int(0.95 * ($count - 1))}]
  list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] $count
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Lay a square grid over a box, centered in it, and keep the points where a cluster fits.
proc grid_points {box pitch} {
  lassign $box x1 y1 x2 y2
  set columns [expr {max(1, int(double($x2 - $x1) / $pitch))}]
  set lines [expr {max(1, int(double($y2 - $y1) / $pitch))}]
  set x0 [expr {($x1 + $x2 - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {($y1 + $y2 - ($lines - 1) * $pitch) / 2}]
  set points {}
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {round($x0 + $i * $pitch)}] [expr {round($y0 + $j * $pitch)}]]
    }
  }
  return $points
}

# Grid each unit's region, earlier regions first, then the rest of the core on the coarse grid.
set regions {}
set taken {}
set spots {}
foreach {region pattern pitch} $::env(SPARE_REGIONS) {
  lassign [unit_box $pattern] x1 y1 x2 y2 count
  set box [list $x1 $y1 $x2 $y2]
  puts [format "region %s: %d cells of %s in %.1f %.1f to %.1f %.1f um, pitch %s um" \
    $region $count $pattern [um $x1] [um $y1] [um $x2] [um $y2] $pitch]
  set points {}
  foreach point [grid_points $box [dbu $pitch]] {
    lassign $point x y
    if {[inside_any $x $y $taken]} {
      continue
    }
    set spot [cluster_spot $x $y]
    if {$spot ne ""} {
      lappend points $spot
    }
  }
  if {[llength $points] == 0} {
    error "no spare cluster fits in region $region"
  }
  lappend regions $region
  dict set spots $region $points
  lappend taken $box
}
set points {}
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach point [grid_points $core_box [dbu $::env(SPARE_CORE_PITCH)]] {
  lassign $point x y
  if {[inside_any $x $y $taken]} {
    continue
  }
  set spot [cluster_spot $x $y]
  if {$spot ne ""} {
    lappend points $spot
  }
}
lappend regions core
dict set spots core $points

# Place each cluster with a tie cell of its own, which holds every input low. The spare flops take the clock.
# A metal-only change cannot add a clock buffer, so each spare flop hangs on the clk tree already;
# its data input is tied low and its output open, so it starts and ends no timed path.
set report [open $::env(REPORT_DIR)/spares.txt w]
set total_cells 0
set total_clusters 0
foreach region $regions {
  set points [lsort -integer -index 0 [lsort -integer -index 1 [dict get $spots $region]]]
  set n 0
  foreach point $points {
    lassign $point left bottom
    set prefix spare_${region}_$n
    set low [odb::dbNet_create $block ${prefix}_low]
    foreach {kind master lane offset} $cell_rows {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      set y [expr {$bottom + $lane * $row_height}]
      $inst setOrient [row_at $y $left [expr {$left + $cluster_width}]]
      $inst setLocation [expr {$left + $offset}] $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tie"} {
          $iterm connect $low
        } elseif {[$mterm getIoType] eq "INPUT"} {
          if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $low
          }
        }
      }

      # Keep the repairs off every spare but the flops, which the tree builder must be free to reach.
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      if {$kind ne "tie"} {
        incr total_cells
      }
    }
    $low setDoNotTouch 1
    puts $report [format "cluster %s region %s at %.3f %.3f um cells %s" $prefix $region \
      [um $left] [um $bottom] [dict keys $kinds]]
    incr n
    incr total_clusters
  }
  puts [format "region %s: %d clusters" $region $n]
  puts $report "region $region clusters $n"
}
global_connect

# count the logic cells that the spares are measured against
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    incr logic
  }
}
set share [expr {100.0 * $total_cells / $logic}]
puts $report "spare_clusters $total_clusters"
puts $report "spare_cells $total_cells"
puts $report [format "spare_share_pct %.2f" $share]
close $report
puts [format "placed %d spare cells in %d clusters, %.2f%% of %d logic cells" $total_cells $total_clusters $share $logic]

save_layout $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
