read_db $::env(EQUIV_DATABASE)

# The tap cells have no function and no Liberty view.
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_PLACED)

# The RTL ties the scan outputs low and the stitched chains drive them, so the candidate loses them as
# the reference does. The database is not written back.
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 16} { error "equiv netlist: $removed scan outputs found, 16 expected" }
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_CANDIDATE)
