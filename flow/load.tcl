# Design load for the layout stages

set_thread_count $::env(THREADS)

# slow corner views
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(LAYOUT_DONT_USE)

proc load_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_netlist {netlist} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $::env(TOP)
  load_constraints
}

proc load_layout {database} {
  read_db $database
  load_constraints
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_layout {database} {
  write_db $database
  puts "saved [file tail $database]"
}
