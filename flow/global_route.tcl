# Global route

source flow/load.tcl
set ::clock_tree_built 1
load_layout $::env(INPUT_DB)

# Route signals and clocks on M2 to M7. M1 carries only the wires into the cell pins, and the ports stay on M4 and M6 as placed.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Stop on any overflow, with the congestion report written.
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

# ASAP7 has no antenna rules in its technology LEF and no diode cell, so this check finds nothing to repair on this kit.
set antennas [check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt]
if {$antennas} {
  error "$antennas nets break the antenna rules after global route"
}

# report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
write_timing_figures $::env(REPORT_DIR)/global_route.txt

save_layout $::env(OUTPUT_DB)
