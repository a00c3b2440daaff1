# -----------------------------------------------------------------------------
# rideau_tnr.toml
# Sign-off configuration of the flat block
# -----------------------------------------------------------------------------
include = "signoff/rideau_tnr.limits.toml"
design  = "design.json"

# The build folder can be changed for a second layout, e.g. -D flow=build/r012
[vars]
flow = "build/flow"

# =============================================================================
# Built files
# =============================================================================
[files]
synth = "$flow/synth/rideau_tnr.v"
def   = "$flow/eco/6_final.def"      # routed block after the ECO
gds   = "$flow/eco/6_final.gds"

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
