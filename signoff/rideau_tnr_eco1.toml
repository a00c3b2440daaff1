# -----------------------------------------------------------------------------
# rideau_tnr_eco1.toml
# Sign-off configuration of release 1.2, the stripe number ECO
# -----------------------------------------------------------------------------
include = "signoff/rideau_tnr_eco1.limits.toml"
design  = "$flow/eco1/src/design.json"

# The build folder can be changed for a second layout, e.g. -D flow=build/r012
[vars]
flow = "build/flow"

# =============================================================================
# Built files
# =============================================================================
[files]
synth = "$flow/eco1/synth/rideau_tnr.v"     # synthesis of the patched RTL
def   = "$flow/eco1/6_final.def"            # release 1.1's block after the ECO
gds   = "$flow/eco1/6_final.gds"

# =============================================================================
# Start of the ECO
# =============================================================================
# Netlist, logic and clock tree change by design: new registers, a clock gate
# on the tree and the header logic. Everything placed stays where it was.
[frozen]
start  = "$flow/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the stripe number adds registers, a clock gate and logic, so netlist, logic and clock tree change by design"

# =============================================================================
# Targets of the ECO
# =============================================================================
[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# Release 1.1's sign-off power, 68.2 mW, plus 1%
[[goal]]
figure = "power_mw"
max    = 68.9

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
