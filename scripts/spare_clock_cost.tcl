# Clock cost of the spare flops

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {INPUT_DB SPEF_FILE OUTPUT_REPORT SPARE_CLOCK SPARE_KINDS CORNERS TYPICAL_LIBS CLOCK_SLEW_LIMIT ESTIMATE_LAYERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(INPUT_DB) $::env(SPEF_FILE)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

source flow/load.tcl

# Power is read at the typical corner, as the project's power figures are, and slew at the slow corner,
# where the tree's slew limit applies.
if {!$::scenes_wanted || "typical" ni $::corners || "slow" ni $::corners} {
  fail "the session needs the typical and the slow corner, not '$::corners'"
}
set mode [mode_of [lindex $::mode_sdcs 0]]
set power_scene ${mode}_typical
set slew_scene ${mode}_slow
set slew_limit $::env(CLOCK_SLEW_LIMIT)

set ::clock_tree_built 1
load_layout $::env(INPUT_DB)
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "read [file tail $::env(INPUT_DB)] and [file tail $::env(SPEF_FILE)]"

proc um {value} {
  expr {double($value) / $::dbu}
}

# read the typical supply and the clock frequency
proc library_voltage {path} {
  set channel [open $path r]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.eE+-]+)} $line -> volts]} {
      close $channel
      return $volts
    }
  }
  close $channel
  fail "no nom_voltage in $path"
}
set volts [library_voltage [lindex $::env(TYPICAL_LIBS) 0]]

set port $::env(SPARE_CLOCK)
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  fail "no net on the clock port $port"
}
set clock ""
foreach candidate [all_clocks] {
  if {[get_name [lindex [get_property $candidate sources] 0]] eq $port} {
    set clock $candidate
  }
}
if {$clock eq ""} {
  fail "no clock is defined on the port $port in [lindex $::mode_sdcs 0]"
}
set clock_name [get_name $clock]
set period [get_property $clock period]
set frequency [expr {1e12 / $period}]

# Switching power of a capacitance toggled twice a period, in W. The kit's units are ps and fF.
proc switching {femtofarads} {
  expr {$femtofarads * 1e-15 * $::volts * $::volts * $::frequency}
}

proc milliwatts {watts} {
  format %.4f [expr {$watts * 1e3}]
}

proc share {part whole} {
  format %.2f%% [expr {100.0 * $part / $whole}]
}

# name the spare flops
set spare_patterns {}
foreach {kind name} $::env(SPARE_KINDS) {
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL" && [$master isSequential]} {
    lappend spare_patterns "spare_*_$kind"
  }
}
if {![llength $spare_patterns]} {
  fail "SPARE_KINDS names no flop"
}
proc is_spare {name} {
  foreach pattern $::spare_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The output net of a cell that passes the clock on, or nothing.
proc clock_output {inst} {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sta::is_clock [get_pins [pin_name $output]]]} {
      return [$output getNet]
    }
  }
  return ""
}

proc cell_kind {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    fail "no Liberty cell for [$inst getName]"
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return gate
}

# Walk the tree from the port through buffers, inverters and clock gates, and note every sink.
puts "walking the $clock_name tree from port $port"
set root [$bterm getNet]
set nets [list $root]
array set children {}
array set sinks {}
array set driver {}
array set gated {}
array set input_net {}
set driver([$root getName]) ""
set gated([$root getName]) 0
set cells {}
set queue [list $root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set name [$net getName]
  set children($name) {}
  set sinks($name) {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [clock_output $inst]
    if {$output ne "" && [info exists driver([$output getName])]} {
      continue
    }
    if {$output ne ""} {
      set kind [cell_kind $inst]
      lappend cells [list [$inst getName] $kind]
      lappend children($name) [$inst getName]
      set input_net([$inst getName]) $name
      set driver([$output getName]) [$inst getName]
      set gated([$output getName]) [expr {$gated($name) || $kind eq "gate"}]
      lappend nets $output
      lappend queue $output
    } elseif {[is_spare [$inst getName]]} {
      lappend sinks($name) [list spare $iterm]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend sinks($name) [list macro $iterm]
    } else {
      lappend sinks($name) [list register $iterm]
    }
  }
}
array set output_net {}
foreach net $nets {
  if {$driver([$net getName]) ne ""} {
    set output_net($driver([$net getName])) [$net getName]
  }
}
puts "[llength $cells] cells and [llength $nets] nets in the tree"

# count the spare and other sinks below each net
array set below {}
proc count_below {name} {
  if {[info exists ::below($name)]} {
    return $::below($name)
  }
  set spare 0
  set other 0
  foreach sink $::sinks($name) {
    if {[lindex $sink 0] eq "spare"} {
      incr spare
    } else {
      incr other
    }
  }
  foreach child $::children($name) {
    lassign [count_below $::output_net($child)] child_spare child_other
    incr spare $child_spare
    incr other $child_other
  }
  set ::below($name) [list $spare $other]
}
if {[lindex [count_below [$root getName]] 0] == 0} {
  fail "no spare flop hangs on the $clock_name tree"
}

# find the cells that serve spare flops alone, and the shared leaves
set dedicated {}
set dedicated_nets {}
foreach cell $cells {
  lassign $cell name kind
  lassign $below($output_net($name)) spare other
  if {$spare > 0 && $other == 0} {
    lappend dedicated $cell
    lappend dedicated_nets $output_net($name)
  }
}
set dedicated_heads {}
foreach cell $dedicated {
  set name [lindex $cell 0]
  if {[lsearch -exact $dedicated_nets $input_net($name)] < 0} {
    lappend dedicated_heads $name
  }
}
set shared_nets {}
foreach net $nets {
  set kinds [lsort -unique [lmap sink $sinks([$net getName]) {lindex $sink 0}]]
  if {"spare" in $kinds && [llength $kinds] > 1} {
    lappend shared_nets [$net getName]
  }
}
puts "[llength $dedicated] cells serve spare flops alone, [llength $shared_nets] leaves are shared"

# Refuse a tree whose nets were not extracted, since their wire would count as nothing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set tree_drivers [dict create $port [$root getName]]
foreach net $nets {
  if {$driver([$net getName]) ne ""} {
    dict set tree_drivers [pin_name [$net getFirstOutput]] [$net getName]
  }
}
set unextracted {}
foreach word [regexp -all -inline {\S+} $annotation] {
  if {[dict exists $tree_drivers $word]} {
    lappend unextracted [dict get $tree_drivers $word]
  }
}
if {[llength $unextracted]} {
  fail "[llength $unextracted] nets of the $clock_name tree have no parasitics in [file tail $::env(SPEF_FILE)], such as [lindex $unextracted 0]"
}

# read the capacitance of each tree net at the typical corner, in fF
foreach scene [sta::scenes] {
  set scenes([$scene name]) $scene
}
array set pin_cap {}
array set wire_cap {}
foreach net $nets {
  set name [$net getName]
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} {
    fail "the timer has no net $name"
  }
  set pin_cap($name) [expr {[$sta_net pin_capacitance $scenes($power_scene) max] * 1e15}]
  set wire_cap($name) [expr {[$sta_net wire_capacitance $scenes($power_scene) max] * 1e15}]
}

array set clock_pin_cap {}
proc clock_pin_capacitance {iterm} {
  set name "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::clock_pin_cap($name)]} {
    set port [lindex [get_lib_pins */$name] 0]
    if {$port eq ""} {
      fail "no Liberty pin $name"
    }
    set ::clock_pin_cap($name) [expr {[$port capacitance $::scenes($::power_scene) max] * 1e15}]
  }
  return $::clock_pin_cap($name)
}

# Sum the cells' power, area and the switching of the nets they drive.
array set cell_power {}
proc cell_figures {names} {
  set internal 0.0
  set leakage 0.0
  set area 0.0
  set pins 0.0
  set wire 0.0
  foreach name $names {
    set inst [$::block findInst $name]
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    if {![info exists ::cell_power($name)]} {
      set ::cell_power($name) [sta::instance_power [get_cells $name] $::power_scene]
      if {[llength $::cell_power($name)] != 4} {
        fail "no power figures for $name"
      }
    }
    lassign $::cell_power($name) cell_internal cell_switching cell_leakage
    set internal [expr {$internal + $cell_internal}]
    set leakage [expr {$leakage + $cell_leakage}]
    set net $::output_net($name)
    set pins [expr {$pins + $::pin_cap($net)}]
    set wire [expr {$wire + $::wire_cap($net)}]
  }
  dict create count [llength $names] area $area internal $internal leakage $leakage pins $pins wire $wire \
    switching [switching [expr {$pins + $wire}]]
}

proc names_of {cells kinds} {
  set names {}
  foreach cell $cells {
    if {[lindex $cell 1] in $kinds} {
      lappend names [lindex $cell 0]
    }
  }
  return $names
}

# sum the whole tree
puts "reading power at $power_scene"
set tree_buffers [cell_figures [names_of $cells {buffer inverter}]]
set tree_gates [cell_figures [names_of $cells gate]]
set root_name [$root getName]
set root_cap [expr {$pin_cap($root_name) + $wire_cap($root_name)}]
set tree_switching [expr {[dict get $tree_buffers switching] + [dict get $tree_gates switching] + [switching $root_cap]}]
set tree_cells_power [expr {[dict get $tree_buffers internal] + [dict get $tree_buffers leakage] + [dict get $tree_gates internal] + [dict get $tree_gates leakage]}]
set tree_power [expr {$tree_switching + $tree_cells_power}]

# The timer's switching of the ungated nets must agree with their capacitance. Below a clock gate it takes
# the gate's enable activity, so it reads less there than two toggles a period.
set timer_switching 0.0
set timer_ungated 0.0
set own_ungated 0.0
foreach cell $cells {
  set name [lindex $cell 0]
  set net $output_net($name)
  set timer [lindex $cell_power($name) 1]
  set timer_switching [expr {$timer_switching + $timer}]
  if {!$gated($net)} {
    set timer_ungated [expr {$timer_ungated + $timer}]
    set own_ungated [expr {$own_ungated + [switching [expr {$pin_cap($net) + $wire_cap($net)}]]}]
  }
}
if {abs($timer_ungated - $own_ungated) > 0.01 * $own_ungated} {
  fail [format "switching of the ungated tree nets is %s mW by capacitance and %s mW by the timer" \
    [milliwatts $own_ungated] [milliwatts $timer_ungated]]
}
set timer_tree_power [expr {$timer_switching + [switching $root_cap] + $tree_cells_power}]

# read the wire per um of the estimate's layers from the platform
set rc_text [read [set channel [open $::env(PLATFORM_DIR)/setRC.tcl]]]
close $channel
set layer_caps {}
set layer_resistances {}
foreach layer $::env(ESTIMATE_LAYERS) {
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> resistance capacitance]} {
    fail "no set_layer_rc line for $layer in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  lappend layer_caps $capacitance
  lappend layer_resistances $resistance
}
set wire_per_um [expr {[tcl::mathop::+ {*}$layer_caps] / [llength $layer_caps]}]
set ohms_per_um [expr {[tcl::mathop::+ {*}$layer_resistances] / [llength $layer_resistances]}]

# Take the wire that reaches a pin on a shared net as the distance to the nearest other pin of the net, in um.
proc nearest_pin {iterm net} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach other [$net getITerms] {
    if {[$other getInst] eq [$iterm getInst]} {
      continue
    }
    lassign [$other getAvgXY] found other_x other_y
    if {$found && ($best eq "" || abs($other_x - $x) + abs($other_y - $y) < $best)} {
      set best [expr {abs($other_x - $x) + abs($other_y - $y)}]
    }
  }
  um $best
}

# sum the cells that serve spare flops alone, with the load of the topmost ones
set dedicated_names [lmap cell $dedicated {lindex $cell 0}]
set spare_cells [cell_figures $dedicated_names]
set head_cap 0.0
set head_wire 0.0
foreach name $dedicated_heads {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $input_net($name)} {
      set head_cap [expr {$head_cap + [clock_pin_capacitance $iterm]}]
      set head_wire [expr {$head_wire + [nearest_pin $iterm [$iterm getNet]]}]
    }
  }
}

# sort the spare flops by their nets
set spares_own {}
set spares_elsewhere 0
set elsewhere_cap 0.0
set elsewhere_wire 0.0
set spare_power 0.0
foreach net $nets {
  set name [$net getName]
  foreach sink $sinks($name) {
    lassign $sink kind iterm
    if {$kind ne "spare"} {
      continue
    }
    lassign [sta::instance_power [get_cells [[$iterm getInst] getName]] $power_scene] internal switching leakage
    set spare_power [expr {$spare_power + $internal + $leakage}]
    if {[lsearch -exact $dedicated_names $driver($name)] >= 0} {
      lappend spares_own [list $iterm $name]
    } else {
      incr spares_elsewhere
      set elsewhere_cap [expr {$elsewhere_cap + [clock_pin_capacitance $iterm]}]
      set elsewhere_wire [expr {$elsewhere_wire + [nearest_pin $iterm $net]}]
    }
  }
}
set spare_flops [expr {[llength $spares_own] + $spares_elsewhere}]

# What the spare flops cost the tree now: the cells that serve them alone, the nets below those cells,
# the load of the topmost cells on the nets above, and the clock pins and wire of spare flops that share a net.
set dedicated_cells_power [expr {[dict get $spare_cells internal] + [dict get $spare_cells leakage]}]
set dedicated_switching [expr {[dict get $spare_cells switching] + [switching [expr {$head_cap + $head_wire * $wire_per_um}]]}]
set dedicated_power [expr {$dedicated_cells_power + $dedicated_switching}]
set elsewhere_power [switching [expr {$elsewhere_cap + $elsewhere_wire * $wire_per_um}]]

# Leaves that could take a spare flop: ungated, driven by a buffer or an inverter, with other registers on them,
# and with the clock's polarity at the spare flop's own leaf. A gated leaf would clock the flop only while its
# gate is open, so it is left out.
array set kind_of {}
foreach cell $cells {
  set kind_of([lindex $cell 0]) [lindex $cell 1]
}
array set inverted [list $root_name 0]
foreach net [lrange $nets 1 end] {
  set cell $driver([$net getName])
  set inverted([$net getName]) [expr {$inverted($input_net($cell)) ^ ($kind_of($cell) eq "inverter")}]
}
set points {}
set candidates 0
foreach net $nets {
  set name [$net getName]
  set cell $driver($name)
  if {$cell eq "" || $gated($name) || $kind_of($cell) ni {buffer inverter}} {
    continue
  }
  if {"register" ni [lmap sink $sinks($name) {lindex $sink 0}]} {
    continue
  }
  incr candidates
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y $name $inverted($name)]
    }
  }
}
if {!$candidates} {
  fail "no ungated leaf of the $clock_name tree drives other registers"
}

# Hang each spare flop of a leaf of its own on the nearest pin of such a leaf.
puts "hanging [llength $spares_own] spare flops on the nearest of $candidates leaves that drive other registers"
array set added {}
array set moved {}
array set farthest {}
array set worst_elmore {}
set hangings {}
set added_cap 0.0
foreach entry $spares_own {
  lassign $entry iterm own_net
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach point $points {
    lassign $point point_x point_y name polarity
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$polarity == $inverted($own_net) && ($best eq "" || $distance < $best)} {
      set best $distance
      set target $name
    }
  }
  if {$best eq ""} {
    fail "no leaf of the clock's polarity at [[$iterm getInst] getName]"
  }
  set length [um $best]
  set pin [clock_pin_capacitance $iterm]
  set extra [expr {$length * $wire_per_um + $pin}]
  set elmore [expr {$ohms_per_um * $length * ($wire_per_um * $length / 2 + $pin)}]
  if {![info exists added($target)]} {
    set added($target) 0.0
    set moved($target) 0
    set farthest($target) 0.0
    set worst_elmore($target) 0.0
  }
  set added($target) [expr {$added($target) + $extra}]
  incr moved($target)
  set farthest($target) [expr {max($farthest($target), $length)}]
  set worst_elmore($target) [expr {max($worst_elmore($target), $elmore)}]
  set added_cap [expr {$added_cap + $extra}]
  lappend hangings [list [[$iterm getInst] getName] $own_net $target $length $extra $elmore]
}
set receivers [lsort [array names added]]
set hung_power [switching $added_cap]

# Read the worst slew at a pin, over both edges, and the rising-edge latency midway between early and late.
proc slew {pin} {
  with_output_to_variable text {report_slews -scenes $::slew_scene -digits 3 $pin}
  set worst ""
  foreach {edge values} [lrange [string trim $text] 1 end] {
    foreach value [split $values :] {
      if {[string is double -strict $value] && ($worst eq "" || $value > $worst)} {
        set worst $value
      }
    }
  }
  if {$worst eq ""} {
    fail "no slew at $pin"
  }
  return $worst
}
proc latency {pin} {
  with_output_to_variable text {report_arrival -scene $::slew_scene -digits 3 $pin}
  if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising arrival of $::clock_name at $pin"
  }
  expr {($early + $late) / 2}
}

# read every register's latency at the slow corner, spare flops and macros aside
puts "reading register latencies at $slew_scene"
array set register_latency {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock] || [is_spare [$inst getName]]} {
    continue
  }
  set register_latency($name) [latency $name]
}
set latencies [lmap name [array names register_latency] {set register_latency($name)}]
set earliest [tcl::mathfunc::min {*}$latencies]
set latest [tcl::mathfunc::max {*}$latencies]

# read the slew and limits of each receiving leaf as extracted
array set driver_pin {}
array set driver_slew {}
array set sink_slew {}
array set cap_limit {}
array set library_slew_limit {}
foreach name $receivers {
  set driver_pin($name) [pin_name [[$block findNet $name] getFirstOutput]]
  set driver_slew($name) [slew $driver_pin($name)]
  set sink_slew($name) 0.0
  foreach sink $sinks($name) {
    set sink_slew($name) [expr {max($sink_slew($name), [slew [pin_name [lindex $sink 1]]])}]
  }
  with_output_to_variable text {report_check_types -max_capacitance -max_slew -net $name -verbose -scenes $slew_scene}
  if {![regexp {max capacitance\s+([0-9.]+)} $text -> cap_limit($name)]} {
    fail "no capacitance limit on $driver_pin($name)"
  }
  if {![regexp {max slew\s+([0-9.]+)} $text -> library_slew_limit($name)]} {
    fail "no slew limit on the pins of $name"
  }
}

# Lump each receiving leaf's load, once as extracted and once with the spare flops, and take the change in
# slew and delay at its driver. The trial is taken back, so the layout is left as read.
proc lumped {loads} {
  foreach {name load} $loads {
    set_load $load [get_nets $name]
  }
  set figures {}
  foreach {name load} $loads {
    dict set figures $name [list [slew $::driver_pin($name)] [latency $::driver_pin($name)]]
  }
  return $figures
}
begin_trial
set as_built [lumped [concat {*}[lmap name $receivers {list $name $wire_cap($name)}]]]
set with_spares [lumped [concat {*}[lmap name $receivers {list $name [expr {$wire_cap($name) + $added($name)}]}]]]
end_trial -undo

# Shift the leaves' registers by the extra delay, and estimate the slew at the far end of each spare flop's wire.
set worst_slew 0.0
set worst_spare_slew 0.0
set worst_shift 0.0
set over 0
array set shift {}
array set new_slew {}
array set spare_slew {}
foreach name $receivers {
  lassign [dict get $as_built $name] slew_before latency_before
  lassign [dict get $with_spares $name] slew_after latency_after
  set shift($name) [expr {$latency_after - $latency_before}]
  set new_slew($name) [expr {$sink_slew($name) + $slew_after - $slew_before}]
  set drive [expr {$driver_slew($name) + $slew_after - $slew_before}]
  set spare_slew($name) [expr {sqrt($drive * $drive + pow(log(9) * $worst_elmore($name), 2))}]
  set worst_slew [expr {max($worst_slew, $new_slew($name))}]
  set worst_spare_slew [expr {max($worst_spare_slew, $spare_slew($name))}]
  set worst_shift [expr {max($worst_shift, $shift($name))}]
  set slew_bound [expr {min($slew_limit, $library_slew_limit($name))}]
  if {$pin_cap($name) + $wire_cap($name) + $added($name) > $cap_limit($name) || max($new_slew($name), $spare_slew($name)) > $slew_bound} {
    incr over
  }
  foreach sink $sinks($name) {
    set pin [pin_name [lindex $sink 1]]
    if {[info exists register_latency($pin)]} {
      set register_latency($pin) [expr {$register_latency($pin) + $shift($name)}]
    }
  }
}
set latencies [lmap name [array names register_latency] {set register_latency($name)}]
set new_earliest [tcl::mathfunc::min {*}$latencies]
set new_latest [tcl::mathfunc::max {*}$latencies]

# write the report
set report [open $::env(OUTPUT_REPORT) w]
proc say {text} {
  puts $::report $text
  puts $text
}
say "Clock cost of the spare flops in [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : $::env(TOP)}]"
say ""
say "layout $::env(INPUT_DB), parasitics $::env(SPEF_FILE)"
say [format "power at %s: %.2f V, %s %.1f ps (%.1f MHz), every net of the tree toggling twice a period" \
  $power_scene $volts $clock_name $period [expr {$frequency / 1e6}]]
say [format "slew and latency at %s, against the tree's limit of %s ps" $slew_scene $slew_limit]
say ""
say "tree of $clock_name"
say [format "  buffers and inverters: %d, %.2f um2, internal %s mW, leakage %s mW" [dict get $tree_buffers count] \
  [dict get $tree_buffers area] [milliwatts [dict get $tree_buffers internal]] [milliwatts [dict get $tree_buffers leakage]]]
say [format "  clock gates: %d, %.2f um2, internal %s mW, leakage %s mW" [dict get $tree_gates count] \
  [dict get $tree_gates area] [milliwatts [dict get $tree_gates internal]] [milliwatts [dict get $tree_gates leakage]]]
set tree_pins [expr {[dict get $tree_buffers pins] + [dict get $tree_gates pins] + $pin_cap($root_name)}]
set tree_wire [expr {[dict get $tree_buffers wire] + [dict get $tree_gates wire] + $wire_cap($root_name)}]
say [format "  nets: %d, %.1f fF of pins and %.1f fF of wire, switching %s mW" [llength $nets] $tree_pins $tree_wire \
  [milliwatts $tree_switching]]
say [format "  clock power of the tree: %s mW, or %s mW with the timer's activity below the clock gates" \
  [milliwatts $tree_power] [milliwatts $timer_tree_power]]
say [format "  registers: %d, latency %.1f to %.1f ps" [llength $latencies] $earliest $latest]
say ""
say "spare flops on the tree: $spare_flops"
say "  on leaves of their own: [llength $spares_own]"
say "  on nets shared with other registers or buffers: $spares_elsewhere, on [llength $shared_nets] shared leaves"
say [format "  cells that serve spare flops alone: %d (%s of the tree's buffers and inverters), %.2f um2" \
  [dict get $spare_cells count] [share [dict get $spare_cells count] [dict get $tree_buffers count]] [dict get $spare_cells area]]
say [format "  topmost of them: %d, with %.1f fF of input pins and about %.1f um of wire on the nets above" \
  [llength $dedicated_heads] $head_cap $head_wire]
say [format "  nets below them: %.1f fF of pins and %.1f fF of wire" [dict get $spare_cells pins] [dict get $spare_cells wire]]
say [format "  power of those cells: internal %s mW, leakage %s mW" [milliwatts [dict get $spare_cells internal]] \
  [milliwatts [dict get $spare_cells leakage]]]
say [format "  switching of the nets below them and of the topmost cells' load: %s mW" [milliwatts $dedicated_switching]]
say [format "  clock power of the leaves of their own: %s mW, %s of the tree" [milliwatts $dedicated_power] \
  [share $dedicated_power $tree_power]]
say [format "  spare flops on shared nets: %.1f fF of clock pins and about %.1f um of wire to reach them, %s mW" \
  $elsewhere_cap $elsewhere_wire [milliwatts $elsewhere_power]]
say [format "  clock power of the spare flops in all: %s mW, %s of the tree" [milliwatts [expr {$dedicated_power + $elsewhere_power}]] \
  [share [expr {$dedicated_power + $elsewhere_power}] $tree_power]]
say [format "  internal and leakage power of the spare flops themselves, which either way remains: %s mW" [milliwatts $spare_power]]
say ""
say [format "hanging the spare flops of leaves of their own on the nearest ungated leaf that drives other registers (%s at %.4f fF/um, %.4f kohm/um)" \
  [join $::env(ESTIMATE_LAYERS) /] $wire_per_um $ohms_per_um]
if {![llength $hangings]} {
  say "  no spare flop has a leaf of its own"
} else {
  set lengths [lmap hanging $hangings {lindex $hanging 3}]
  say [format "  extra wire: %.1f um in all, %.1f um mean, %.1f um at most" [tcl::mathop::+ {*}$lengths] \
    [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}] [tcl::mathfunc::max {*}$lengths]]
  say [format "  extra capacitance: %.1f fF, switching %s mW" $added_cap [milliwatts $hung_power]]
  say [format "  slew at the leaves' registers up to %.1f ps, at the spare flops up to %.1f ps" $worst_slew $worst_spare_slew]
  say [format "  latency of the leaves' registers later by up to %.1f ps, register latency then %.1f to %.1f ps" \
    $worst_shift $new_earliest $new_latest]
  say "  leaves that take spare flops: [llength $receivers], $over of them over a slew or capacitance limit"
  set change [expr {$hung_power - $dedicated_power}]
  say [format "  change in clock power: %+.4f mW (%s of the tree), so the shared leaves would cost %s than the cells of their own" \
    [expr {$change * 1e3}] [share $change $tree_power] [expr {$change < 0 ? "less" : "more"}]]
  say ""
  say "leaves that would take spare flops, with load in fF and slew and shift in ps"
  say [format "  %-26s %-20s %5s %7s %6s %6s %6s %6s %6s %6s %6s %6s" net driver flops wire_um load added cap_max \
    slew new_slew at_flop max_slew shift]
  foreach name $receivers {
    say [format "  %-26s %-20s %5d %7.1f %6.1f %6.1f %6.0f %6.1f %6.1f %6.1f %6.0f %6.1f" $name \
      [[[$block findInst $driver($name)] getMaster] getName] $moved($name) $farthest($name) \
      [expr {$pin_cap($name) + $wire_cap($name)}] $added($name) $cap_limit($name) $sink_slew($name) $new_slew($name) \
      $spare_slew($name) [expr {min($slew_limit, $library_slew_limit($name))}] $shift($name)]
  }
  say ""
  say "spare flops, with wire in um, load in fF and the wire's own delay in ps"
  say [format "  %-24s %-26s %-26s %7s %6s %6s" flop own_leaf nearest_leaf wire_um load delay]
  foreach hanging [lsort -index 0 -dictionary $hangings] {
    say [format "  %-24s %-26s %-26s %7.1f %6.2f %6.2f" {*}$hanging]
  }
}
close $report
puts "PASS: spare clock cost written to $::env(OUTPUT_REPORT)"
