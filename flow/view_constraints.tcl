# Constraints of one mode at one corner, for the hand-off views
#
# A fresh OpenROAD session reads that corner's cell libraries, the final DEF and the routed parasitics, set up as
# sign-off sets up a corner, and then the mode's constraints. The port budgets therefore
# count from the register nearest this corner's mean clock arrival on the routed wires, the one that sign-off picks
# at the same corner.

source flow/view_files.tcl

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The driving cell loses its library name, which is this corner's, so that a session at any corner finds the cell
# in its own library.
set any_library {{line} {
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  return $line
}}
set path $::env(OUTPUT_SDC)
write_sdc -no_timestamp $path
finish_view $path "$::env(TOP) constraints of the $::env(MODE) mode at the $::env(CORNER) corner, written by flow/view_constraints.tcl" $any_library
puts "wrote [file tail $path]"
