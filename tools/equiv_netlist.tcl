read_db $::env(EQUIV_DATABASE)
write_verilog $::env(EQUIV_NETLIST)

# The RTL ties the scan outputs low and the reference leaves them out, so the
# compared copy has no scan output either.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST_COMPARED)
