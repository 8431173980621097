# Scan flop swap

source flow/load.tcl
load_layout $::env(INPUT_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# Leave the synchronizers' first stages as plain flops, so that no scan path reaches a metastable stage.
set first_stage [format {\.%s(\[[0-9]+\])?\$} $::env(SYNC_FIRST_STAGE)]

# swap every DFFHQN for the SDFH of the same size and threshold
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavor]} {
    continue
  }
  if {[regexp $first_stage $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops, kept $kept synchronizer first stages"

# join the new cells to the supplies
global_connect

save_layout $::env(OUTPUT_DB)
