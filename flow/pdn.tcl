# -----------------------------------------------------------------------------
# pdn.tcl
# Rails, straps, SRAM grid and M8/M9 supply mesh
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard-cell grid and mesh
# =============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the kit's cut spacing on V6 and V8, so the
# cut pitch is given on those two connections.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# SRAM grid
# =============================================================================

# M5 straps cross every M4 supply rail of the macro near both of its long
# edges and in between, and meet the core M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
