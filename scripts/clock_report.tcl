# Clock tree report

source flow/load.tcl

# Catch a clock-path slew limit as the constraints of each mode set it.
array set slew_limit {}
set reading_mode [mode_of [lindex $::mode_sdcs 0]]
proc note_mode {command operation} {
  set at [lsearch -exact $command -mode]
  if {$at >= 0} {
    set ::reading_mode [lindex $command [expr {$at + 1}]]
  }
}
proc note_slew_limit {command operation} {
  set arguments [lrange $command 1 end]
  set clock_path [lsearch -exact $arguments -clock_path]
  if {$clock_path < 0} {
    return
  }
  set arguments [lreplace $arguments $clock_path $clock_path]
  foreach flag {-rise -fall -data_path} {
    set arguments [lsearch -all -inline -not -exact $arguments $flag]
  }
  lassign $arguments value objects
  foreach clock [get_clocks $objects] {
    set ::slew_limit($::reading_mode,[get_name $clock]) $value
  }
}
trace add execution read_sdc enter note_mode
trace add execution set_max_transition enter note_slew_limit

set ::clock_tree_built 1
load_layout $::env(INPUT_DB)
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Walk each clock from its port to the ends, through buffers and clock gates.
proc clock_pins {port} {
  set pins {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sta::is_clock [get_pins "[$inst getName]/[[$output getMTerm] getName]"]]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

# Read the rising-edge latency of a pin, midway between early and late, and the late one.
proc latency {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list [expr {($early + $late) / 2}] $late]
  }
  return {}
}

# Read the worst slew at a pin, over both edges.
proc slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
  set worst 0.0
  foreach {edge values} [lrange [string trim $text] 1 end] {
    foreach value [split $values :] {
      if {[string is double -strict $value]} {
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  return $worst
}

set report [open $::env(OUTPUT_REPORT) w]
proc say {text} {
  puts $::report $text
  puts $text
}
set failures 0
foreach sdc $::mode_sdcs {
  set mode [mode_of $sdc]
  set_mode $mode
  say "mode $mode"
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set source [get_name [lindex [get_property $clock sources] 0]]
    set pins [clock_pins $source]
    set limit [expr {[info exists slew_limit($mode,$name)] ? $slew_limit($mode,$name) : ""}]
    set scenes [lmap corner $::corners {expr {$::scenes_wanted ? "${mode}_$corner" : [[lindex [sta::scenes] 0] name]}}]
    say ""
    say "clock $name from port $source, [llength $pins] clock pins, period [get_property $clock period] ps"
    foreach scene $scenes {

      # latency of the registers and of the macros
      set registers {}
      set macros {}
      foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set times [latency [get_full_name $pin] $name $scene]
        if {![llength $times]} {
          continue
        }
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
          lappend macros [list [get_full_name $pin] {*}$times]
        } else {
          lappend registers [list [get_full_name $pin] {*}$times]
        }
      }
      set middles [lmap entry $registers {lindex $entry 1}]
      set lates [lmap entry $registers {lindex $entry 2}]
      set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      set earliest [tcl::mathfunc::min {*}$middles]
      set latest [tcl::mathfunc::max {*}$middles]
      say [format "  %s: %d registers, insertion %.1f ps mean, %.1f to %.1f ps, %.1f ps late at most, skew %.1f ps" \
        $scene [llength $registers] $mean $earliest $latest [tcl::mathfunc::max {*}$lates] [expr {$latest - $earliest}]]
      if {[llength $macros]} {
        set offsets [lmap entry $macros {expr {[lindex $entry 1] - $mean}}]
        say [format "  %s: %d macro clock pins, %.1f to %.1f ps from the register mean" \
          $scene [llength $macros] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      }

      # slew at every pin of the clock network, and at the registers and macros apart
      set sinks {}
      foreach entry [concat $registers $macros] {
        dict set sinks [lindex $entry 0] 1
      }
      set slews {}
      set sink_worst {0 ""}
      set over 0
      foreach pin $pins {
        set value [slew $pin $scene]
        lappend slews [list $pin $value]
        if {[dict exists $sinks $pin] && $value > [lindex $sink_worst 0]} {
          set sink_worst [list $value $pin]
        }
        if {$limit ne "" && $value > $limit} {
          incr over
        }
      }
      set slews [lsort -real -decreasing -index 1 $slews]
      set verdict [expr {$limit eq "" ? "no clock-path limit in the constraints" : "limit $limit ps, $over pins over"}]
      say [format "  %s: slew %.1f ps at worst at a register or macro (%s)" $scene {*}$sink_worst]
      say [format "  %s: slew %.1f ps at worst in the network (%s), %s" $scene [lindex $slews 0 1] [lindex $slews 0 0] $verdict]
      foreach entry [lrange $slews 1 4] {
        say [format "      %.1f ps at %s" [lindex $entry 1] [lindex $entry 0]]
      }
      incr failures $over
    }

    # skew as the timer counts it, uncertainty and pessimism included
    report_clock_skew -clocks $name -scenes $scenes
    report_clock_skew -hold -clocks $name -scenes $scenes
  }
  say ""
}
close $report

if {$failures} {
  error "$failures clock pins are over the clock slew limit"
}
