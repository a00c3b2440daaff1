# -----------------------------------------------------------------------------
# write_abstract.tcl
# LEF abstract of the routed block
# -----------------------------------------------------------------------------
read_db $::env(STAGE_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
