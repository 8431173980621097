# Design repair and detailed placement

source flow/load.tcl
load_layout $::env(INPUT_DB)

# Buffer the high fanout nets, scan_en included, although case analysis holds it in this mode.
estimate_parasitics -placement
repair_design -case_ports

# Size the long cell chains before the tree, so that placed timing is judged after the repair that the tree stage would make anyway.
# A lane's color distance carry chain missed by 51.5 ps at four lanes with its full adders left at RVT.
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_design_area

# add up cells and macros, and the cells of the middle band between the tiers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set file [open $::env(FLOORPLAN_REPORT)]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "middle_band_um"} {
    set band_bottom [expr {round([lindex $line 1] * $dbu)}]
    set band_top [expr {round([lindex $line 2] * $dbu)}]
  }
}
close $file
set cell_area 0.0
set macro_area 0.0
set band_cells 0.0
set band_macros 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  set inside [expr {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$inside} {
      set band_macros [expr {$band_macros + $area}]
    }
  } elseif {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
    if {$inside} {
      set band_cells [expr {$band_cells + $area}]
    }
  }
}
set band_area [expr {double([$core dx]) * ($band_top - $band_bottom) / $dbu / $dbu}]

set figures [list \
  setup_wns_ps [format %.1f [sta::worst_slack -max]] \
  setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
  hold_wns_ps [format %.1f [sta::worst_slack -min]] \
  utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  cell_area_um2 [format %.1f $cell_area] \
  middle_band_density_pct [format %.2f [expr {100 * $band_cells / ($band_area - $band_macros)}]]]
set report [open $::env(REPORT_DIR)/placement.txt w]
foreach {name value} $figures {
  puts $report "$name $value"
  puts "$name $value"
}
close $report

save_layout $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
