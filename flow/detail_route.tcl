# Detailed route and fill

source flow/load.tcl
set ::clock_tree_built 1
load_layout $::env(INPUT_DB)

# route on the global route's layers
set drc_report $::env(REPORT_DIR)/route_drc.rpt
detailed_route \
  -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
  -output_drc $drc_report \
  -verbose 1

# count the violations that the router left
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "router violations $violations"

# Fill every gap in the rows. Fill cells carry only the rails, so they cannot break the routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches.
save_layout $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# time both corners on extracted wires
# Faults of the wiring are left to sign-off here, so that the report comes out whatever the router left.
extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
read_spef $::env(OUTPUT_SPEF)
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min
report_design_area
write_timing_figures $::env(REPORT_DIR)/route.txt
set report [open $::env(REPORT_DIR)/route.txt a]
puts $report "router_violations $violations"
close $report
