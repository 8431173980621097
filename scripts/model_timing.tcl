# Port slacks of the block in a parent, by its timing model or flat

set started [clock milliseconds]
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
puts "$view timing of $::env(PARENT) in $mode mode at the $corner corner"

# read the corner's cell views and the macros' one view
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# read the block as its model, or as its netlist with the abstracts of its cells
if {$view eq "model"} {
  read_liberty $::env(MODEL_LIB)
} elseif {$view eq "flat"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(BLOCK_NETLIST)
} else {
  error "VIEW is $view, not model or flat"
}
read_verilog $::env(PARENT_NETLIST)
link_design $::env(PARENT)

# The flat parent reads the block's parasitics renamed into the parent. Read with -path, the block's
# port nets lose their resistance at the hierarchical pin and its outputs come out 3 to 4 ps early.
if {$view eq "flat"} {
  read_spef $::env(PARENT_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
    error "the parasitics leave nets of the parent partly unannotated:\n$annotation"
  }
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
      error "$name drives [get_full_name $net], which has no parasitics"
    }
  }
} else {
  set cell [get_cells $::env(INSTANCE)]
  if {[get_lib_cells -quiet */$::env(TOP)] eq "" || [get_property $cell ref_name] ne $::env(TOP)
      || [get_property $cell is_hierarchical]} {
    error "$::env(INSTANCE) is not the timing model of $::env(TOP)"
  }
}

# Port delays count from the clock edge at the parent's port in both sessions. With the tree taken as
# built, the flat session alone would count them from its registers' mean arrival, since the model has
# no tree for the constraints to measure.
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# check that every clock starts at the parent's port of its name
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || [get_full_name [lindex $sources 0]] ne $name || ![get_property [lindex $sources 0] is_port]} {
    error "clock $name does not start at the parent port $name"
  }
  lappend clock_ports $name
  puts "clock $name on port $name, propagated"
}

proc least_slack {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
}

# time the paths from each input and to each output
set lines [list "session $view $mode $corner"]
set timed 0
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
  set direction [get_property [get_ports $port] direction]
  if {$port in $clock_ports} {
    lappend lines "port $port clock"
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set setup [least_slack $side [get_ports $port] -path_delay max]
  set hold [least_slack $side [get_ports $port] -path_delay min]
  lappend lines "port $port $direction setup $setup hold $hold"
  if {$setup ne "-" || $hold ne "-"} {
    incr timed
  }
}
puts "$timed of [llength [get_ports *]] ports timed"

# Give the hold slack between the block's registers, in the parent and in the block alone with the
# sign-off constraints, for information.
if {$view eq "flat"} {
  set registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay min]
  lappend lines "internal_hold parent [least_slack {*}$registers]"

  link_design $::env(TOP)
  read_spef $::env(BLOCK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay min]
  lappend lines "internal_hold block [least_slack {*}$registers]"
  lappend lines "hold block [format %.3f [sta::worst_slack -min]]"
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
lappend lines "seconds $seconds"
set file [open $::env(OUTPUT) w]
puts $file [join $lines \n]
close $file
puts "wrote [file tail $::env(OUTPUT)] in $seconds s"
