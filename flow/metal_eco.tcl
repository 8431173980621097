# Metal-only ECO: the new read term from spare cells

source flow/load.tcl
set ::clock_tree_built 1
load_layout $::env(INPUT_DB)
set block [ord::get_db_block]

# read the plan
set address_nets {}
set select_nets {}
set terms {}
set file [open $::env(ECO_PLAN)]
foreach line [split [read $file] \n] {
  if {[regexp {^#} $line] || [string trim $line] eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    address {
      set address [expr {[lindex $line 1]}]
      set address_bits [lindex $line 3]
    }
    address_net {
      lassign $line - bit flop pin
      dict set address_nets $bit [list $flop $pin]
    }
    select {
      lassign $line - net polarity
      if {$polarity ne "true"} {
        error "the plan's read select $net is inverted, which the decode does not take"
      }
      lappend select_nets $net
    }
    term {
      lassign $line - flop pin
      lappend terms [list $flop $pin]
    }
    default {
      error "unknown plan line: $line"
    }
  }
}
close $file
if {![info exists address] || [dict size $address_nets] != $address_bits || ![llength $select_nets] || ![llength $terms]} {
  error "the plan $::env(ECO_PLAN) is incomplete"
}

proc find_iterm {instance_name pin} {
  set instance [[ord::get_db_block] findInst $instance_name]
  if {$instance eq "NULL"} {
    error "no instance $instance_name"
  }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$instance_name has no pin $pin"
  }
  return $iterm
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Note every cell and the pins of every signal net, to find the touched nets afterwards.
proc net_pins {net} {
  set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]
}
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
array set net_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set net_before([$net getName]) [net_pins $net]
  }
}
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [cell_state $inst]
}

# The address register's outputs give the inverted address bits, so each 1 bit is taken from a NOR of two outputs and
# each 0 bit straight from its output. Every literal of the read term is then true when the term is.
set literals {}
set ones {}
for {set bit 0} {$bit < $address_bits} {incr bit} {
  lassign [dict get $address_nets $bit] flop pin
  set iterm [find_iterm $flop $pin]
  if {[$iterm getNet] eq "NULL"} {
    error "$flop/$pin is not connected"
  }
  if {($address >> $bit) & 1} {
    lappend ones [$iterm getNet]
  } else {
    lappend literals [$iterm getNet]
  }
}
foreach net_name $select_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no read select net $net_name"
  }
  lappend literals $net
}

# spare cells of the ring clusters, unused ones only
set spares {}
foreach inst [$block getInsts] {
  if {![regexp "^$::env(ECO_SPARE_PREFIX)\\d+_(\\w+)$" [$inst getName] - kind]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? 1 : 0}}]
  if {[lsearch $outputs 1] >= 0} {
    continue
  }
  dict lappend spares $kind $inst
}
puts "unused spares: [join [lmap kind [dict keys $spares] {format "%s %d" $kind [llength [dict get $spares $kind]]}] {, }]"

# Take the free spare of a kind nearest a point, and clear dont_touch on it and on its tie net.
set used {}
set tie_nets {}
proc take_spare {kind x y} {
  global spares used tie_nets
  if {![dict exists $spares $kind] || ![llength [dict get $spares $kind]]} {
    error "no free spare of kind $kind"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $spares $kind] {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
  if {![$best isDoNotTouch]} {
    error "spare [$best getName] is not marked dont_touch, so it may have been used"
  }
  $best setDoNotTouch 0
  puts "  dont_touch cleared on [$best getName]"
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        puts "  dont_touch cleared on tie net [$net getName]"
      }
      dict set tie_nets [$net getName] $net
      $iterm disconnect
    }
  }
  lappend used [list $kind [$best getName]]
  return $best
}

# Drive a new net from a spare gate whose inputs take the given nets, placed near their drivers.
set gate_count 0
proc spare_gate {kind pins nets} {
  global block gate_count
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set inst [take_spare $kind $x $y]
  foreach pin $pins net $nets {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block "$::env(ECO_NET_PREFIX)[incr gate_count]"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  puts "  [$inst getName] ([[$inst getMaster] getName]) drives [$output getName] from [join [lmap net $nets {$net getName}] {, }]"
  return $output
}

# decode: pairs of 1 bits, then a tree of NAND and NOR pairs down to the two inputs of each OR term's AND
puts "decode of address [format 0x%02x $address] and the read select"
while {[llength $ones] > 1} {
  set ones [lassign $ones first second]
  lappend literals [spare_gate nor2 {A B} [list $first $second]]
}
if {[llength $ones]} {
  set inverted [spare_gate inv {A} $ones]
  set literals [linsert $literals 0 $inverted]
  error "a single 1 bit needs an inverter pair, which the decode does not build"
}
while {[llength $literals] > 2} {
  set inverted {}
  while {[llength $literals] > 1} {
    set literals [lassign $literals first second]
    lappend inverted [spare_gate nand2 {A B} [list $first $second]]
  }
  set leftover $literals
  set literals {}
  while {[llength $inverted] > 1} {
    set inverted [lassign $inverted first second]
    lappend literals [spare_gate nor2 {A B} [list $first $second]]
  }
  if {[llength $inverted] || [llength $leftover]} {
    error "the decode's literals do not pair up evenly"
  }
}
if {[llength $literals] == 1} {
  lappend literals [lindex $literals 0]
}
lassign $literals term_a term_b

# OR each changed register input with the read term: AO22 of the old input twice and the term's two halves
puts "OR terms"
foreach term $terms {
  lassign $term flop pin
  set iterm [find_iterm $flop $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "$flop/$pin is not connected"
  }
  lassign [center $iterm] x y
  set inst [take_spare ao22 $x $y]
  $iterm disconnect
  [$inst findITerm A1] connect $term_a
  [$inst findITerm A2] connect $term_b
  [$inst findITerm B1] connect $old
  [$inst findITerm B2] connect $old
  set output [odb::dbNet_create $block "$::env(ECO_NET_PREFIX)[incr gate_count]"]
  [$inst findITerm Y] connect $output
  $iterm connect $output
  puts "  [$inst getName] drives $flop/$pin from [$old getName], [$term_a getName] and [$term_b getName]"
}

# A tie cell whose every spare input was taken keeps nothing to drive.
dict for {name net} $tie_nets {
  set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  puts "tie net $name keeps $loads spare inputs"
  if {$loads == 0} {
    error "tie net $name has no spare input left"
  }
}

# The cells must be as they were: no cell added, removed, moved or resized.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)] || $cell_before($name) ne [cell_state $inst]} {
    error "cell $name changed"
  }
}
if {[llength [$block getInsts]] != [array size cell_before]} {
  error "the number of cells changed"
}

# Take the wires off every net whose pins changed, and list the nets.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists net_before($name)] || $net_before($name) ne [net_pins $net]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set touched [lsort $touched]
puts "[llength $touched] nets touched: [join $touched {, }]"

set file [open $::env(ECO_NETS) w]
puts $file [join $touched \n]
close $file
set file [open $::env(ECO_SPARES) w]
foreach item $used {
  lassign $item kind name
  set inst [$block findInst $name]
  regexp "^($::env(ECO_SPARE_PREFIX)\\d+)_" $name - cluster
  puts $file "$cluster $kind $name [[$inst getMaster] getName] [join [lmap v [$inst getLocation] {format %.3f [expr {double($v) / [$block getDbUnitsPerMicron]}]}] { }]"
}
close $file

write_def $::env(OUTPUT_DEF)
puts "patched netlist written, [llength $used] spares used, [llength $touched] nets to route"
