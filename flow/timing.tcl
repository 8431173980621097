# Timing of a placed design in one mode

source flow/load.tcl
load_layout $::env(INPUT_DB)

# time the slow corner on estimated wires with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

set report [open $::env(OUTPUT_REPORT) w]
foreach {name value} [list \
  setup_wns_ps [sta::worst_slack -max] \
  setup_tns_ps [sta::total_negative_slack -max] \
  hold_wns_ps [sta::worst_slack -min] \
  hold_tns_ps [sta::total_negative_slack -min]] {
  puts $report [format "%s %.1f" $name $value]
  puts [format "%s %.1f" $name $value]
}
close $report
