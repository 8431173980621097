# Timing of a routed layout on extracted wires

source flow/load.tcl
set ::clock_tree_built 1
load_layout $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)

# report every mode at both corners
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min
report_design_area
write_timing_figures $::env(OUTPUT_REPORT)
