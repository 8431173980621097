# Abstract, netlists, constraints and parasitics of the final layout

source flow/load.tcl
set ::clock_tree_built 1
load_layout $::env(INPUT_DB)
set views $::env(VIEW_DIR)

write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
puts "wrote $::env(TOP).lef"

# The plain netlist leaves out the cells without logic, while the one with supplies keeps every cell.
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(DECAP_CELLS) $::env(FILL_CELLS)] $views/$::env(TOP).v
write_verilog -include_pwr_gnd $views/$::env(TOP)_power.v

# write the constraints of every mode as the built tree sets them
foreach sdc $::mode_sdcs {
  set mode [mode_of $sdc]
  write_sdc -mode $mode $views/$::env(TOP)_$mode.sdc
  puts "wrote $::env(TOP)_$mode.sdc"
}
