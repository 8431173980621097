# Threshold mix, utilization, spare and decoupling cells of a layout

puts "reading $::env(LAYOUT_DEF)"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  puts "FAIL: no core area in $::env(LAYOUT_DEF)"
  exit 1
}

# Leave taps, end caps, fill, decaps and antenna diodes out of the counts, because they carry no logic.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

# count cells by threshold
set counts [dict create L 0 R 0 SL 0]
set physical 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in $physical_types} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
    set cell_area [expr {$cell_area + $area}]
  } else {
    lappend unknown [$master getName]
  }
}
if {[llength $unknown] > 0} {
  puts "FAIL: [llength $unknown] cells of no known threshold, such as [lindex $unknown 0]"
  exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL: no standard cells in $::env(LAYOUT_DEF)"
  exit 1
}

# count the spare cells by region and kind, and note where each cluster lies
set kind_master [dict create tie $::env(SPARE_TIE) {*}$::env(SPARE_KINDS)]
set failures {}
set spares [dict create]
set spares_used [dict create]
set used_spares {}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+)_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> region number kind]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $kind_master $kind]} {
    lappend failures "spare [$inst getName] is of no known kind"
    continue
  }
  if {$master ne [dict get $kind_master $kind]} {
    lappend failures "spare [$inst getName] is $master, not [dict get $kind_master $kind]"
  }
  set box [$inst getBBox]
  dict lappend clusters ${region}_$number [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$kind ne "tie"} {
    dict incr spares $region
    dict incr spares $kind

    # A spare whose output drives a net has been used by an ECO.
    set driving 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set driving 1
      }
    }
    if {$driving} {
      dict incr spares_used $region
      lappend used_spares [list ${region}_$number $kind [$inst getName]]
    }
  }
}

# Every cluster must still hold one cell of each kind, so that no repair has taken one out.
set kinds [dict keys $kind_master]
set corner [dict create]
set spread 0.0
dict for {cluster cells} $clusters {
  set present [lsort [lmap cell $cells {lindex $cell 0}]]
  if {$present ne [lsort $kinds]} {
    lappend failures "spare cluster spare_$cluster holds [join $present {, }], expected [join [lsort $kinds] {, }]"
  }
  set x1 [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 1}]]
  set y1 [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 2}]]
  set x2 [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 3}]]
  set y2 [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 4}]]
  dict set corner $cluster [list [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  set spread [expr {max($spread, double(max($x2 - $x1, $y2 - $y1)) / $dbu)}]
}
set spare_cells 0
foreach kind $kinds {
  if {$kind ne "tie" && [dict exists $spares $kind]} {
    incr spare_cells [dict get $spares $kind]
  }
}
if {$spare_cells == 0} {
  lappend failures "no spare cells in $::env(LAYOUT_DEF)"
}

# add up the decoupling cells
set decap_cells 0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $::env(DECAP_CELLS)} {
    incr decap_cells
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {$decap_cells == 0} {
  lappend failures "no decoupling cells in $::env(LAYOUT_DEF)"
}

# report the figures
set report [open $::env(REPORT) w]
proc figure {name value} {
  puts $::report "$name $value"
  puts "$name $value"
}
figure layout [file tail $::env(LAYOUT_DEF)]
dict for {flavor count} $counts {
  figure [string tolower ${flavor}vt]_cells $count
}
figure logic_cells $total
figure physical_cells $physical
figure macros $macros
set share [expr {100.0 * [dict get $counts SL] / $total}]
figure slvt_share_pct [format %.2f $share]
figure utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]
figure spare_cells $spare_cells
figure spare_clusters [dict size $clusters]
figure spare_used_cells [llength $used_spares]
foreach region [lsort -unique [lmap cluster [dict keys $clusters] {regsub {_[0-9]+$} $cluster {}}]] {
  set cells [expr {[dict exists $spares $region] ? [dict get $spares $region] : 0}]
  set used [expr {[dict exists $spares_used $region] ? [dict get $spares_used $region] : 0}]
  figure spare_cells_$region $cells
  figure spare_used_cells_$region $used
  figure spare_left_cells_$region [expr {$cells - $used}]
}
foreach kind $kinds {
  if {$kind ne "tie"} {
    figure spare_${kind}_cells [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : 0}]
  }
}
figure spare_cluster_spread_um [format %.2f $spread]
figure decap_cells $decap_cells
figure decap_area_um2 [format %.1f $decap_area]
figure decap_share_of_core_pct [format %.2f [expr {100 * $decap_area / $core_area}]]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  puts $report [format "spare_cluster spare_%s %.3f %.3f" $cluster {*}[dict get $corner $cluster]]
}
foreach spare [lsort -dictionary -index 2 $used_spares] {
  puts $report "spare_used spare_[join $spare { }]"
}
close $report
foreach failure [lrange $failures 0 19] {
  puts "FAIL: $failure"
}
if {[llength $failures] > 20} {
  puts "FAIL: [expr {[llength $failures] - 20}] more faults of the spare and decoupling cells"
}

# hold SLVT to its limit
set limit $::env(SLVT_MAX_PCT)
if {$share > $limit} {
  puts [format "FAIL: SLVT cells are %.2f%% of %d logic cells, over the limit of %s%%" $share $total $limit]
  exit 1
}
if {[llength $failures]} {
  exit 1
}
puts [format "PASS: spare cells %d in %d clusters, decoupling cells %d (%.1f um2)" \
  $spare_cells [dict size $clusters] $decap_cells $decap_area]
puts [format "PASS: SLVT cells are %.2f%% of %d logic cells, within %s%%" $share $total $limit]
