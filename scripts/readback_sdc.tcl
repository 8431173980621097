# Constraint read-back of one mode at one corner

# libraries, netlist and constraints
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
puts "read [file tail $::env(SDC_FILE)] at the $::env(CORNER) corner"

# Time on-chip variation with recovery, removal and clock gating checks, as sign-off does. These are settings of the
# session, which no SDC carries.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics after the constraints, so that the port loads reach every reduced net.
read_spef $::env(SPEF_FILE)

# Find the worst slack of one check role, such as output setup, over the ends of one side.
proc worst_of_role {side role} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1] {
    if {[$end check_role] eq $role} {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no $role end in the $::env(CORNER) session"
  }
  return $worst
}

# worst slack in ps
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
set file [open $::env(OUTPUT) w]
foreach {name value} [list \
  setup_ps [sta::worst_slack -max] \
  hold_ps [sta::worst_slack -min] \
  output_setup_ps [worst_of_role max "output setup"] \
  output_hold_ps [worst_of_role min "output hold"]] {
  set line [format "%s %.3f" $name $value]
  puts $file $line
  puts $line
}
close $file
