# Threshold mix and utilization of a layout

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
close $report

# hold SLVT to its limit
set limit $::env(SLVT_MAX_PCT)
if {$share > $limit} {
  puts [format "FAIL: SLVT cells are %.2f%% of %d logic cells, over the limit of %s%%" $share $total $limit]
  exit 1
}
puts [format "PASS: SLVT cells are %.2f%% of %d logic cells, within %s%%" $share $total $limit]
