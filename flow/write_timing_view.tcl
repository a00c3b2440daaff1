# -----------------------------------------------------------------------------
# write_timing_view.tcl
# Liberty model of the routed block at one corner
# -----------------------------------------------------------------------------

# With both corners loaded, the fast model takes the slow clock-to-output,
# so each corner is written in a session of its own.
set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] read_corners.tcl]

read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

# The model carries the tree's insertion delay, not the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rideau_tnr_$::env(VIEW_CORNER) $::env(VIEW_LIB)
