# Scan chain list of a layout

puts "reading $::env(LAYOUT_DEF)"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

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
  return "unknown"
}

# Find the next scan element of a net, through the buffers and inverters that repair put in between, with the inverters counted.
proc next_element {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $master] && [$iterm isInputSignal]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

# trace every chain from its scan input
set rows {}
set faults 0
set elements {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set latch "none"
  set end ""
  set inversions 0
  while {$length <= 100000} {
    set next [next_element $net]
    if {[llength $next] != 1} {
      puts "FAIL: chain $chain has [llength $next] next elements after $length flops"
      incr faults
      break
    }
    lassign [lindex $next 0] kind element inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set end $element
      lappend elements [list end $chain $length $inverted - $element]
      break
    }
    set clock [clock_root [[$element findITerm CLK] getNet]]
    set name [string map {\\ {}} [$element getName]]
    if {$kind eq "latch"} {
      set latch "after flop $length ([$element getName])"
      lappend elements [list latch $chain $length $inverted $clock $name]
      set net [[$element findITerm Q] getNet]
      continue
    }
    lappend elements [list flop $chain $length $inverted $clock $name]
    if {[lindex $clocks end] ne $clock} {
      lappend clocks $clock
    }
    incr length
    incr inversions
    set net [[$element findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "FAIL: chain $chain ends on '$end'"
    incr faults
  }
  set output [expr {$inversions % 2 ? "inverted" : "as shifted in"}]
  puts "chain $chain: scan_in\[$chain\] to $end, $length flops, clocks [join $clocks { then }], lockup latch $latch, output $output"
  lappend rows [list $chain "scan_in\[$chain\]" $end $length [join $clocks " then "] $latch $output]
}
if {$faults || ![llength $rows]} {
  puts "FAIL: $faults chain faults in [llength $rows] chains"
  exit 1
}

# List every element in chain order, with the inverters on the path into it, for the capture test.
if {[info exists ::env(ELEMENT_LIST)]} {
  set file [open $::env(ELEMENT_LIST) w]
  puts $file "# kind chain position inverted clock name, written by scripts/scan_chains.tcl from [file tail $::env(LAYOUT_DEF)]"
  foreach element $elements {
    puts $file [join $element " "]
  }
  close $file
  puts "wrote [llength $elements] chain elements to $::env(ELEMENT_LIST)"
}

# write the table, and put it into the document between its markers
set table [list \
  "The table is written by ``scripts/scan_chains.tcl`` from ``[file tail $::env(LAYOUT_DEF)]`` (``make scan-list``)." "" \
  ".. list-table::" "   :header-rows: 1" "" \
  "   * - Chain" "     - Scan in" "     - Scan out" "     - Flops" "     - Clocks" "     - Lockup latch" "     - Output"]
foreach row $rows {
  lassign $row chain input output length clocks latch polarity
  set latch [regsub {\((\S+)\)} $latch {(``\1``)}]
  lappend table "   * - $chain" "     - ``$input``" "     - ``$output``" "     - $length" "     - $clocks" \
    "     - $latch" "     - $polarity"
}
set file [open $::env(OUTPUT) w]
puts $file [join $table "\n"]
close $file
puts "wrote $::env(OUTPUT)"

if {[info exists ::env(DOCUMENT)]} {
  set file [open $::env(DOCUMENT)]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set begin [lsearch -exact $lines ".. begin scan chains of $::env(CONFIG)"]
  set end [lsearch -exact $lines ".. end scan chains of $::env(CONFIG)"]
  if {$begin < 0 || $end < $begin} {
    puts "FAIL: no scan chain markers of $::env(CONFIG) in $::env(DOCUMENT)"
    exit 1
  }
  set lines [concat [lrange $lines 0 $begin] [list ""] $table [list ""] [lrange $lines $end end]]
  set file [open $::env(DOCUMENT) w]
  puts $file [join $lines "\n"]
  close $file
  puts "updated the scan chain table in $::env(DOCUMENT)"
}
