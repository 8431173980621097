# Scan chain stitching by location

source flow/load.tcl
load_layout $::env(INPUT_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

# Follow a clock net back through buffers and clock gates to its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$next eq "" || $pin eq "CLK"} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# sort the scan flops into clock domains
set domain(clk) {}
set domain(ring_clk) {}
array set root_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![info exists root_of($net)]} {
    set root_of($net) [clock_root $net]
  }
  set root $root_of($net)
  if {![info exists domain($root)]} {
    error "scan flop [$inst getName] is clocked from '$root', which is neither clk nor ring_clk"
  }
  lassign [center $inst] x y
  lappend domain($root) [list $inst $x $y]
}
set main_count [llength $domain(clk)]
set ring_count [llength $domain(ring_clk)]
set total [expr {$main_count + $ring_count}]
puts "scan flops: $main_count on clk, $ring_count on ring_clk"

# Order flops along x, keeping the flops of one clock gate together, ordered by the gate's mean x.
# Neighbours behind different gates sit on branches that the tree balances only coarsely, and such
# pairs took 3,177 of the 3,294 hold buffers on chain paths when the chains ran by x alone.
proc order_by_gate {flops direction} {
  set sums [dict create]
  foreach flop $flops {
    set gate [[[[lindex $flop 0] findITerm CLK] getNet] getName]
    dict incr sums $gate [lindex $flop 1]
    dict lappend members $gate $flop
  }
  set groups {}
  dict for {gate members_of_gate} $members {
    set mean [expr {double([dict get $sums $gate]) / [llength $members_of_gate]}]
    lappend groups [list $mean [lsort -integer $direction -index 1 $members_of_gate]]
  }
  set ordered {}
  foreach group [lsort -real $direction -index 0 $groups] {
    lappend ordered {*}[lindex $group 1]
  }
  return $ordered
}

# cut the clk flops into stripes from south to north, one chain each
set by_height [lsort -integer -index 2 [lsort -integer -index 1 $domain(clk)]]

# The ring flops head one chain, whose scan input the constraints time on ring_clk, so that chain changes clock once.
set ring_chain $::env(SCAN_RING_CHAIN)

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  if {$chain == $ring_chain} {
    set length [expr {$length - $ring_count}]
  }
  set stripe [lrange $by_height $start [expr {$start + $length - 1}]]
  incr start $length

  # Run west along the lower half and back east along the upper half, so that both ends of the chain lie at the east edge.
  set half [expr {[llength $stripe] / 2}]
  set lower [order_by_gate [lrange $stripe 0 [expr {$half - 1}]] -decreasing]
  set upper [order_by_gate [lrange $stripe $half end] -increasing]
  set order($chain) [concat $lower $upper]
}

# order the ring flops from south to north
set ring_order [lsort -integer -index 2 $domain(ring_clk)]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORT_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set elements $order($chain)
  if {$chain == $ring_chain && $ring_count > 0} {
    set elements [concat $ring_order [list lockup] $elements]
  }
  foreach element $elements {
    if {$element eq "lockup"} {

      # The latch opens while ring_clk is low, so the first clk flop captures the last ring value half a cycle later.
      set last [lindex $ring_order end 0]
      set latch [odb::dbInst_create $block [$db findMaster $::env(LOCKUP_LATCH)] "scan_lockup_$chain"]
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      lassign [center $last] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous [output_net $latch Q]
      continue
    }
    set inst [lindex $element 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    incr length
  }

  # drive scan_out through its port buffer, or a new one if the port is tied
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  if {[llength $inputs] == 1} {
    [lindex $inputs 0] disconnect
    [lindex $inputs 0] connect $previous
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }
  set lengths($chain) $length
  puts $report "chain $chain length $length"
}
close $report

# remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# check the balance
set shortest $total
set longest 0
foreach {chain length} [array get lengths] {
  set shortest [expr {min($shortest, $length)}]
  set longest [expr {max($longest, $length)}]
}
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "stitched %d chains of %d to %d flops (%.2f%% apart), ring flops on chain %d" \
  $chains $shortest $longest $spread $ring_chain]
if {$spread > $::env(SCAN_BALANCE_PCT)} {
  error "scan chains differ by more than $::env(SCAN_BALANCE_PCT)%"
}

global_connect

save_layout $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
