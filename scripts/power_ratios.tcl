# -----------------------------------------------------------------------------
# power_ratios.tcl
# Standard-cell power of each run against full load
# -----------------------------------------------------------------------------
package require json

set table_file [lindex $argv 0]
set full_file  [lindex $argv 1]
set cases      [lrange $argv 2 end]

proc cell_power_mw {report_file} {
  set handle [open $report_file]
  set report [json::json2dict [read $handle]]
  close $handle
  set total [dict get $report Total total]
  set macro [dict get $report Macro total]
  set pad   [dict get $report Pad total]
  return [list [expr {1e3 * $total}] [expr {1e3 * $macro}] [expr {1e3 * ($total - $macro - $pad)}]]
}

# =============================================================================
# Full load
# =============================================================================
lassign [cell_power_mw $full_file] total_mw macro_mw full_mw
if {$full_mw <= 0.0} {
  puts "FAIL power: no standard-cell power at full load"
  exit 1
}

set rows [list [format "%-10s %10s %10s %10s %10s %10s  %s" run total_mw macro_mw cells_mw share_pct limit_pct result]]
lappend rows [format "%-10s %10.4f %10.4f %10.4f %10.1f %10s  %s" workload $total_mw $macro_mw $full_mw 100.0 - -]

# =============================================================================
# Reduced loads
# =============================================================================
set failures 0
set verdicts {}
foreach case $cases {
  lassign [split $case :] run limit_pct report_file
  lassign [cell_power_mw $report_file] total_mw macro_mw cells_mw
  set share_pct [expr {100.0 * $cells_mw / $full_mw}]
  set result [expr {$share_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr failures
  }
  lappend rows [format "%-10s %10.4f %10.4f %10.4f %10.1f %10s  %s" \
                  $run $total_mw $macro_mw $cells_mw $share_pct $limit_pct $result]
  lappend verdicts [format "%s power_%s: %.1f%% of full load (limit %s%%)" $result $run $share_pct $limit_pct]
}

set handle [open $table_file w]
puts $handle [join $rows "\n"]
close $handle
puts [join $rows "\n"]
puts [join $verdicts "\n"]
exit [expr {$failures > 0}]
