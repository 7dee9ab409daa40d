read_db $::env(ODB)

# the scan outputs are not in the source
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match "scan_out*" [$port getName]]} {
    $port disconnect
    odb::dbBTerm_destroy $port
  }
}
# taps, fill and decap have no function
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(VERILOG)
