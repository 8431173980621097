# Netlists of a placed or routed design

read_db $::env(INPUT_DB)

# Leave out the cells without logic, which have no Verilog model.
set physical [concat $::env(TAP_CELL) $::env(DECAP_CELLS) $::env(FILL_CELLS)]
write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)

# Take the scan outputs off a copy, for the equivalence check of the functional ports.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(FUNCTIONAL_NETLIST)
