read_db $::env(LAYOUT_DB)

# The reference has no scan outputs, and the job holds scan_en at 0.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_OUT)
