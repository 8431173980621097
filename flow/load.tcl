# Design load for the layout stages

set_thread_count $::env(THREADS)

# Placement times one mode at the slow corner. From the clock tree on, every mode is timed at the slow and the fast corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set mode_sdcs [expr {[info exists ::env(MODE_SDCS)] ? $::env(MODE_SDCS) : $::env(SDC_FILE)}]
set scenes_wanted [expr {[llength $corners] * [llength $mode_sdcs] > 1}]

# Read each view once, slow corner first. The macros have one view, which serves every corner.
set libraries {}
set read {}
foreach corner $corners {
  dict set libraries $corner [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)]
  foreach lib [dict get $libraries $corner] {
    if {![dict exists $read $lib]} {
      read_liberty $lib
      dict set read $lib 1
    }
  }
}
set_dont_use $::env(LAYOUT_DONT_USE)

proc mode_of {sdc} {
  file rootname [file tail $sdc]
}

# Read the constraints, with a scene for each mode and corner where there are several.
proc load_constraints {} {
  if {!$::scenes_wanted} {
    read_sdc $::env(SDC_FILE)
  } else {
    if {![info exists ::scene_names]} {
      set ::scene_names {}
      foreach sdc $::mode_sdcs {
        set_mode [mode_of $sdc]
        foreach corner $::corners {
          define_scene [mode_of $sdc]_$corner -mode [mode_of $sdc] -liberty [dict get $::libraries $corner]
          lappend ::scene_names [mode_of $sdc]_$corner
        }
      }
    }
    foreach sdc $::mode_sdcs {
      read_sdc -mode [mode_of $sdc] $sdc
    }
    set_mode [mode_of [lindex $::mode_sdcs 0]]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Estimate clock wires at M5's values. The platform's 51 ohm/um overstates the delay of the tree.
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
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

# Write the setup and hold slack of each scene, in ps.
proc write_timing_figures {path} {
  set file [open $path w]
  set scenes [expr {$::scenes_wanted ? $::scene_names : [list $::corners]}]
  foreach scene $scenes {
    set scope [expr {$::scenes_wanted ? [list -scene $scene] : {}}]
    foreach {name value} [list \
      setup_wns_ps [sta::worst_slack {*}$scope -max] \
      setup_tns_ps [sta::total_negative_slack {*}$scope -max] \
      hold_wns_ps [sta::worst_slack {*}$scope -min] \
      hold_tns_ps [sta::total_negative_slack {*}$scope -min]] {
      set line [format "%s %s %.1f" $scene $name $value]
      puts $file $line
      puts $line
    }
  }
  close $file
}
