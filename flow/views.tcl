# Abstract, netlists, constraints and parasitics of the final layout

source flow/load.tcl
source flow/view_files.tcl
set ::clock_tree_built 1
read_db $::env(INPUT_DB)

# Read the parasitics into every scene before the constraints. The port budgets then count from the register nearest
# the mean clock arrival on the routed wires, as sign-off's do, where on unloaded wires the written FF budgets were 4 ps off.
set ::scene_names {}
foreach sdc $::mode_sdcs {
  set_mode [mode_of $sdc]
  foreach corner $::corners {
    define_scene [mode_of $sdc]_$corner -mode [mode_of $sdc] -liberty [dict get $::libraries $corner]
    lappend ::scene_names [mode_of $sdc]_$corner
  }
}
read_spef $::env(INPUT_SPEF)
load_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set views $::env(VIEW_DIR)

write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
finish_view $views/$::env(TOP).lef "$::env(TOP) abstract, written by flow/views.tcl"
puts "wrote $::env(TOP).lef"

# The plain netlist leaves out the cells without logic, while the one with supplies keeps every cell.
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(DECAP_CELLS) $::env(FILL_CELLS)] $views/$::env(TOP).v
write_verilog -include_pwr_gnd $views/$::env(TOP)_power.v

# Write the constraints of every mode as the built tree sets them. The driving cell loses its library name, which is
# the slow corner's, so that a session at any corner finds the cell in its own library.
set any_library {{line} {
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  return $line
}}
foreach sdc $::mode_sdcs {
  set mode [mode_of $sdc]
  set path $views/$::env(TOP)_$mode.sdc
  write_sdc -no_timestamp -mode $mode $path
  finish_view $path "$::env(TOP) constraints of the $mode mode, written by flow/views.tcl" $any_library
  puts "wrote $::env(TOP)_$mode.sdc"
}
