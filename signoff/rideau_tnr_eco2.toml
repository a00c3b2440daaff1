# -----------------------------------------------------------------------------
# rideau_tnr_eco2.toml
# Sign-off configuration of release 2.1, the filter bypass ECO in metal on
# release 2.0's layout
# -----------------------------------------------------------------------------
include = "signoff/rideau_tnr_eco2.limits.toml"
design  = "$flow/eco2/src/design.json"

# The build folder can be changed for a second layout, e.g. -D flow=build/r012
[vars]
flow = "build/flow"

# =============================================================================
# Built files
# =============================================================================
[files]
synth = "$flow/eco2/synth/rideau_tnr.v"     # synthesis of the patched RTL
def   = "$flow/eco2/6_final.def"            # release 2.0's block after the metal ECO
gds   = "$flow/eco2/6_final.gds"

# =============================================================================
# Start of the ECO
# =============================================================================
# Release 2.0's final database after its timing ECO stage. Only metal and
# vias change: every cell stays where it was, with its master, and fill too.
[frozen]
start  = "$flow/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "the bypass register and the dp_quad select are made of spare cells rewired in metal, so the netlist, the logic and the clock tree's sinks change by design"

# =============================================================================
# Targets of the ECO
# =============================================================================
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Release 2.0's sign-off power, 81.7 mW, plus 1%
[[goal]]
figure = "power_mw"
max    = 82.5

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Macros
# =============================================================================
[[macro]]
name = "fakeram_256x64"

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
