# -----------------------------------------------------------------------------
# supply_open.tcl
# Floorplan with one tap cell's VDD pin left open
# -----------------------------------------------------------------------------
read_db $::env(STAGE_ODB)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
source flow/check_supply.tcl
