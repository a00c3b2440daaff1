# -----------------------------------------------------------------------------
# global_place_finish.tcl
# Spare cells and constraint check after global placement
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]

source [file join $flow_dir spare_cells.tcl]
source [file join $flow_dir check_constraints.tcl]
