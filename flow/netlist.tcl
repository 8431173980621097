# Netlists of a placed or routed design

read_db $::env(INPUT_DB)
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(OUTPUT_NETLIST)

# Take the scan outputs off a copy, for the equivalence check of the functional ports.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(FUNCTIONAL_NETLIST)
