# DRU synthesis

set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries, slow corner, standard cells before macros
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Scan swaps every DFFHQN for its SDFH twin after the floorplan, so cells without a scan twin are barred here, as are the scan cells themselves.
set_dont_use $::env(DONT_USE)

# Keep every register under its source name, so that equivalence and the sign-off RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# define the configuration's macros, such as the lane count
set defines {}
foreach define $::env(DEFINES) {
  lappend defines -define $define
}
read_rtl -top $::env(TOP) {*}$defines $::env(RTL_FILES)
link_design $::env(TOP)

read_sdc -read_dir /opt/signoff $::env(SDC)

# Price the leakiest twins a little above the default, which keeps SLVT under a quarter of the cells.
# Count the 5% on-chip variation that sign-off applies, and aim at 90% of the period, which leaves
# the rest for the clock tree and for wires that the estimate does not see.
set_layout_estimate -figures {leak_price 0.05 derate 0.05 aim 0.9}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/$::env(TOP).v
