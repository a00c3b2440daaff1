# -----------------------------------------------------------------------------
# report_timing.tcl
# Setup at SS and hold at FF of a stage database
# -----------------------------------------------------------------------------
set corners {slow fast}
source [file join [file dirname [info script]] read_corners.tcl]

read_db $::env(STAGE_ODB)

# Behind the tree the port budgets count from the registers' mean arrival.
set ::clock_tree_built [expr {[info exists ::env(STAGE_SPEF)] || [info exists ::env(STAGE_TREE)]}]
read_sdc $::env(STAGE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(STAGE_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(STAGE_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# =============================================================================
# Summary
# =============================================================================
foreach {corner check} {slow max fast min slow min} {
  puts "$corner [expr {$check eq "max" ? "setup" : "hold"}]"
  report_checks -path_delay $check -scene $corner -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1

# =============================================================================
# Worst paths
# =============================================================================
report_checks -path_delay max -scene slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scene fast -format full_clock_expanded -digits 1
report_design_area
