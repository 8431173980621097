# Abstract and netlists of the final layout

source flow/load.tcl
source flow/view_files.tcl
set ::clock_tree_built 1
read_db $::env(INPUT_DB)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set views $::env(VIEW_DIR)

write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
finish_view $views/$::env(TOP).lef "$::env(TOP) abstract, written by flow/views.tcl"
puts "wrote $::env(TOP).lef"

# The plain netlist leaves out the cells without logic, while the one with supplies keeps every cell.
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(DECAP_CELLS) $::env(FILL_CELLS)] $views/$::env(TOP).v
write_verilog -include_pwr_gnd $views/$::env(TOP)_power.v

# The constraints of each mode and corner are written by flow/view_constraints.tcl, a session a corner.
