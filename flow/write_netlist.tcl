# -----------------------------------------------------------------------------
# write_netlist.tcl
# Netlist of a stage for the equivalence check
# -----------------------------------------------------------------------------
read_db $::env(STAGE_ODB)

# The scan outputs are compared in shift simulation, not here.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_NETLIST)
