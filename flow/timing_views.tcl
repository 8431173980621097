# Parasitics and timing model of one corner

source flow/load.tcl
set ::clock_tree_built 1
load_layout $::env(INPUT_DB)
set corner $::env(CORNERS)

# ASAP7 has one set of extraction rules, so every corner gets the same wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/$::env(TOP)_$corner.spef
read_spef $::env(VIEW_DIR)/$::env(TOP)_$corner.spef

write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(VIEW_DIR)/$::env(TOP)_$corner.lib
puts "wrote $::env(TOP)_$corner.lib"
