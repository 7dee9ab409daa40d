read_db $::env(ODB)

# the scan outputs are not in the source
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match "scan_out*" [$port getName]]} {
    $port disconnect
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(VERILOG)
