# -----------------------------------------------------------------------------
# check_constraints.tcl
# Stops the flow on unmatched names or untimed endpoints
# -----------------------------------------------------------------------------

# =============================================================================
# Names in the constraints
# =============================================================================
set channel [open $::env(PROJECT_SDC)]
set text [read $channel]
close $channel

set unmatched {}
foreach {query command} [regexp -all -inline {\[(get_\w+ [^\[\]]+)\]} $text] {
  if {[llength [eval $command -quiet]] == 0} {
    lappend unmatched $command
  }
}
if {[llength $unmatched]} {
  error "check_constraints: [llength $unmatched] queries match nothing: [join $unmatched {; }]"
}

# =============================================================================
# Endpoints
# =============================================================================
set report [file join $::env(REPORTS_DIR) check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report

set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  error "check_constraints: constraints leave gaps, see $report"
}
puts "Constraints: every query matches and every endpoint is timed"
