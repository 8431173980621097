# Floorplan and scan check of a placed layout

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

# read the flow settings, the configuration's own after the shared ones
foreach path $::env(SETTINGS_FILES) {
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^([A-Z_]+) := (.*)$} $line -> name value] && ![string match {*$(*} $value]} {
      set setting($name) [string trim $value]
    }
  }
  close $file
}
puts "NOTE: configuration $::env(CONFIG), $setting(LANES) lanes"

check [expr {$setting(MIN_ROUTING_LAYER) eq "M1" && $setting(MAX_ROUTING_LAYER) eq "M7"}] \
  "signal routing on $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), expected M1 to M7"
check [expr {$setting(PIN_LAYERS) eq "M4 M6"}] "pin layers $setting(PIN_LAYERS), expected M4 M6"

# read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc area_of {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# starting utilization from the floorplan with the synthesized cells
set start_area 0.0
set file [open $::env(FLOORPLAN_DEF)]
set in_components 0
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set start_area [expr {$start_area + [area_of [$db findMaster $master_name]]}]
  }
}
close $file
set start [expr {100.0 * $start_area / $core_area}]
check [expr {abs($start - $setting(START_UTILIZATION)) <= $setting(START_UTILIZATION_TOLERANCE)}] \
  [format "starting utilization %.2f%%, target %s%% within %s points" $start $setting(START_UTILIZATION) $setting(START_UTILIZATION_TOLERANCE)]

# the outline that the specification fixes
set site_width 0.054
set row_height 0.27
check [expr {abs([um [$core dx]] - $setting(CORE_SITES) * $site_width) < 0.001 && abs([um [$core dy]] - $setting(CORE_ROWS) * $row_height) < 0.001}] \
  [format "core %.3f x %.3f um, fixed at %s sites by %s rows" [um [$core dx]] [um [$core dy]] $setting(CORE_SITES) $setting(CORE_ROWS)]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
check [expr {$die_area <= $setting(DIE_AREA_MAX)}] [format "die area %.0f um2, at most %s" $die_area $setting(DIE_AREA_MAX)]

# utilization of the layout, taps and end caps aside
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
puts [format "NOTE: layout utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# macros: orientation, pins on a vertical edge, inside the die, keep-outs
set halo [expr {round($setting(MACRO_HALO) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set expected_macros [expr {15 + 2 * $setting(LANES)}]
check [expr {[llength $macros] == $expected_macros}] \
  "[llength $macros] macros, expected $expected_macros for $setting(LANES) accumulator pairs"

proc pin_side {master} {
  set sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] == 0} {
          dict set sides west 1
        } elseif {[$box xMax] == [$master getWidth]} {
          dict set sides east 1
        } else {
          dict set sides inside 1
        }
      }
    }
  }
  dict keys $sides
}

set bad_orientation {}
set bad_pins {}
set outside {}
set no_halo {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orientation "$name [$inst getOrient]"
  }
  if {[pin_side [$inst getMaster]] ne "west"} {
    lappend bad_pins $name
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside $name
  }
  set keepout [$inst getHalo]
  if {$keepout eq "NULL" || [$keepout xMin] < $halo || [$keepout yMin] < $halo || [$keepout xMax] < $halo || [$keepout yMax] < $halo} {
    lappend no_halo $name
  }
}
check [expr {$bad_orientation eq ""}] "macros in R0 or MY [join $bad_orientation {, }]"
check [expr {$bad_pins eq ""}] "macro pins on one vertical edge [join $bad_pins {, }]"
check [expr {$outside eq ""}] "macros inside the die [join $outside {, }]"
check [expr {$no_halo eq ""}] "keep-outs of $setting(MACRO_HALO) um on every macro [join $no_halo {, }]"

# Macros that stand closer than two keep-outs hem in each other's pins, as a stacked column did.
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} {
      continue
    }
    set other_box [$other getBBox]
    set dx [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set dy [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {max($dx, $dy) < 2 * $halo} {
      lappend crowded "[$inst getName] and [$other getName]"
    }
  }
}
check [expr {$crowded eq ""}] "macros at least two keep-outs apart [join $crowded {, }]"

# Where two macros face each other's pins across a channel, a soft blockage must keep it for buffers.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set open_channels {}
set channels 0
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getOrient] ne "R0" || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    set gap [expr {[$other_box xMin] - [$box xMax]}]
    if {abs($gap - $setting(CHANNEL_WIDTH) * $dbu) > 0.1 * $setting(CHANNEL_WIDTH) * $dbu} {
      continue
    }
    set y1 [expr {max([$box yMin], [$other_box yMin])}]
    set y2 [expr {min([$box yMax], [$other_box yMax])}]
    set covered 0
    foreach area $soft {
      if {[$area xMin] <= [$box xMax] && [$area xMax] >= [$other_box xMin] && [$area yMin] <= $y1 && [$area yMax] >= $y2} {
        set covered 1
      }
    }
    incr channels
    if {!$covered} {
      lappend open_channels "[$inst getName] to [$other getName]"
    }
  }
}
check [expr {$channels >= 6 && $open_channels eq ""}] \
  "$channels channels between facing macros, each a buffer-only blockage [join $open_channels {, }]"

# pins in the written order on their edges and layers
set order {west {} east {}}
set file [open constraints/pin_order.txt]
while {[gets $file line] >= 0} {
  if {![string match "#*" $line] && [llength $line] == 3} {
    lassign $line edge layer name
    dict lappend order $edge [list $name $layer]
  }
}
close $file
set listed {}
foreach edge {west east} {
  set misplaced {}
  set previous -1
  foreach entry [dict get $order $edge] {
    lassign $entry name layer
    lappend listed $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend misplaced "$name missing"
      continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {$edge eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {!$x} {
      lappend misplaced "$name off the $edge edge"
    } elseif {[[$box getTechLayer] getName] ne $layer} {
      lappend misplaced "$name on [[$box getTechLayer] getName], not $layer"
    } elseif {$y <= $previous} {
      lappend misplaced "$name out of order"
    }
    set previous $y
  }
  check [expr {$misplaced eq ""}] \
    "[llength [dict get $order $edge]] pins on the $edge edge in the listed order [join [lrange $misplaced 0 4] {, }]"
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    lappend unlisted [$bterm getName]
  }
}
check [expr {$unlisted eq ""}] "every signal port in the pin order [join $unlisted {, }]"

# Follow a clock net back through buffers and clock gates to its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && ($next eq "NULL" || [[$input getMTerm] getName] eq "CLK")} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# The scan loads of a net, through the buffers, delay cells and inverters that repair put in between.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# trace every chain from scan_in to scan_out
set lengths {}
set traced 0
set chain_faults {}
set first_stage [format {\.%s(\[[0-9]+\])?\$} $setting(SYNC_FIRST_STAGE)]
for {set chain 0} {$chain < $setting(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domain ""
  set changes 0
  set latched 0
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set seen [lmap load $loads {lindex $load 0}]
      lappend chain_faults "chain $chain has [llength $loads] scan loads ($seen) after $length flops at net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind element
    if {$kind eq "port"} {
      if {$element ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on $element"
      }
      break
    }
    if {$kind eq "latch"} {
      set latched 1
      set net [[$element findITerm Q] getNet]
      continue
    }
    set root [clock_root [[$element findITerm CLK] getNet]]
    if {$domain ne "" && $root ne $domain} {
      incr changes
      if {!$latched} {
        lappend chain_faults "chain $chain changes from $domain to $root without a lockup latch"
      }
      if {$changes > 1} {
        lappend chain_faults "chain $chain changes clock more than once"
      }
    }
    set domain $root
    set latched 0
    set last [$element getName]
    incr length
    set net [[$element findITerm QN] getNet]
    if {$length > 100000} {
      lappend chain_faults "chain $chain loops"
      break
    }
  }
  if {[regexp $first_stage $last]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
  incr traced $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
check [expr {$chain_faults eq ""}] "[llength $lengths] chains traced from scan_in to scan_out [join $chain_faults {, }]"
check [expr {$traced == $scan_flops}] "$traced of $scan_flops scan flops on the chains"
check [expr {$spread <= $setting(SCAN_BALANCE_PCT)}] \
  [format "chain lengths %d to %d, %.2f%% apart, limit %s%%" $shortest $longest $spread $setting(SCAN_BALANCE_PCT)]

if {$failures} {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "all floorplan checks passed"
