# -----------------------------------------------------------------------------
# write_mode_sdc.tcl
# Constraints of one mode as applied to the routed block
# -----------------------------------------------------------------------------
set corners {slow}
source [file join [file dirname [info script]] read_corners.tcl]

read_db $::env(STAGE_ODB)
read_spef $::env(STAGE_SPEF)

# The port budgets are resolved against the routed tree, so the written
# file needs no helper from the sign-off installation.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC)
