# Timing model of one mode at one corner

source flow/load.tcl
source flow/view_files.tcl
set ::clock_tree_built 1
load_layout $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)

set name $::env(TOP)_$::env(MODE)_$::env(CORNERS)
write_timing_model -library_name $name -cell_name $::env(TOP) $::env(OUTPUT_LIB)
finish_view $::env(OUTPUT_LIB) "$::env(TOP) timing model of the $::env(MODE) mode at the $::env(CORNERS) corner, written by flow/timing_views.tcl"
puts "wrote [file tail $::env(OUTPUT_LIB)]"

# Write the mean clock arrival at the registers, which the port budgets count from.
set file [open $::env(OUTPUT_ARRIVAL) w]
foreach clock [all_clocks] {
  set line [format "%s %.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  puts $file $line
  puts "mean arrival $line ps"
}
close $file
