# Hold repair by mode and path class

# Class of a hold path: scan shift between chain neighbours, a path between clk and ring_clk
# (timed only where the tester drives both clocks from one source), a functional path into a
# macro pin, or a functional path between registers.
proc hold_class {path} {
  set endpoint [get_property $path endpoint]
  set pin_name [get_property $endpoint lib_pin_name]
  set instance [get_full_name [get_property $endpoint instance]]
  if {$pin_name eq "SI" || [string match scan_lockup* $instance]} {
    return scan
  }
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return macro
  }
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
    return clocks
  }
  return function
}

# Record every endpoint whose hold slack lies under the margin, with its class and the modes in which it does.
proc record_hold_misses {margin} {
  set ::hold_misses [dict create]
  foreach scene $::scene_names {
    set mode [lindex [split $scene _] 0]
    set paths [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {![dict exists $::hold_misses $endpoint]} {
        dict set ::hold_misses $endpoint [dict create class [hold_class $path] modes {}]
      }
      set modes [dict get $::hold_misses $endpoint modes]
      if {$mode ni $modes} {
        dict set ::hold_misses $endpoint modes [lsort [concat $modes $mode]]
      }
    }
  }
  puts "recorded [dict size $::hold_misses] endpoints with less than $margin ps of hold slack"
  if {[info exists ::env(REPORT_DIR)]} {
    set file [open $::env(REPORT_DIR)/hold_endpoints.txt w]
    dict for {endpoint entry} $::hold_misses {
      puts $file "$endpoint [dict get $entry class] [join [dict get $entry modes] +]"
    }
    close $file
  }
}

# Count the hold buffers by the class and the modes of the recorded endpoints in their fanout.
proc write_hold_classes {path} {
  set by_class [dict create]
  set by_modes [dict create]
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr buffers
    set classes {}
    set modes {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set output [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      foreach load [get_fanout -from $output -endpoints_only -trace_arcs all] {
        set name [get_full_name $load]
        if {[dict exists $::hold_misses $name]} {
          lappend classes [dict get $::hold_misses $name class]
          lappend modes {*}[dict get $::hold_misses $name modes]
        }
      }
    }
    set classes [lsort -unique $classes]
    set class [expr {[llength $classes] == 0 ? "unrecorded" : [join $classes +]}]
    set modes [expr {[llength $modes] == 0 ? "none" : [join [lsort -unique $modes] +]}]
    dict incr by_class $class
    dict incr by_modes "$class $modes"
  }

  # endpoints before repair, by class and by the modes that see them
  set miss_class [dict create]
  set miss_modes [dict create]
  dict for {endpoint entry} $::hold_misses {
    dict incr miss_class [dict get $entry class]
    dict incr miss_modes "[dict get $entry class] [join [dict get $entry modes] +]"
  }

  set file [open $path w]
  puts $file "hold_buffers $buffers"
  foreach {name counts} [list endpoints $miss_class endpoints_by_modes $miss_modes \
      buffers $by_class buffers_by_modes $by_modes] {
    foreach key [lsort [dict keys $counts]] {
      puts $file "$name [string map {" " :} $key] [dict get $counts $key]"
    }
  }
  close $file
  puts "hold buffers by class: $by_class"
}
