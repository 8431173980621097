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

# Fill every gap in the rows, with decoupling cells wherever they fit and plain fill in the rest.
# Fill cells carry only the rails, and the decoupling cells add M1 inside their own outline, where the router laid no wire.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose

# save the layout and the violation count
save_layout $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

set report [open $::env(REPORT_DIR)/route.txt w]
puts $report "router_violations $violations"
close $report
