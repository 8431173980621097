# Metal-only ECO: the final layout from the spliced DEF

source flow/load.tcl
set ::clock_tree_built 1
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)
load_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The spares keep dont_touch where the ECO left them unused, as in the base layout.
set block [ord::get_db_block]
set file [open $::env(ECO_SPARES)]
set used [lmap line [split [string trim [read $file]] \n] {lindex $line 2}]
close $file
set marked 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_} [$inst getName]] && [lsearch -exact $used [$inst getName]] < 0} {
    $inst setDoNotTouch 1
    incr marked
  }
}
puts "dont_touch on [llength $used] used spares cleared and on $marked unused ones kept"

check_placement -verbose
save_layout $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
