# -----------------------------------------------------------------------------
# final_prepare.tcl
# Supply check and M8/M9 resistance before the final report
# -----------------------------------------------------------------------------

# New cells from the tree and repair need their supplies.
global_connect
source [file join [file dirname [info script]] check_supply.tcl]

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on that (PSM-0021). The values are those of the kit's
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
