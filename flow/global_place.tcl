# Global placement

source flow/load.tcl
load_layout $::env(INPUT_DB)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# report timing on estimated wires
estimate_parasitics -placement
report_wns
report_tns

save_layout $::env(OUTPUT_DB)
