# Netlist for the equivalence check

read_db $::env(DB)

# Drop the scan outputs, which the RTL ties and the layout drives from the chains
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match "scan_out*" [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
