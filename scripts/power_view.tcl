# -----------------------------------------------------------------------------
# power_view.tcl
# Hand-off power report of one bench run
# -----------------------------------------------------------------------------
package require json
source [file join [file dirname [info script]] power_annotation.tcl]

set run_name     $::env(POWER_RUN)
set figure_name  $::env(POWER_FIGURE)
set stimulus     $::env(POWER_STIMULUS)
set results_dir  $::env(POWER_RESULTS)
set minimum_pct  $::env(POWER_FLOOR_PCT)
set view_netlist $::env(VIEW_NETLIST)
set view_spef    $::env(VIEW_SPEF)
set report_file  $::env(VIEW_REPORT)

proc fail {message} {
  puts "power_view: $message"
  exit 1
}

proc read_text {file_name} {
  if {![file readable $file_name]} {
    fail "$file_name is missing"
  }
  set handle [open $file_name]
  set text [read $handle]
  close $handle
  return $text
}

# Returns the library name, voltage and temperature from a Liberty header.
proc liberty_conditions {liberty_file} {
  set handle [open $liberty_file rb]
  if {[file extension $liberty_file] eq ".gz"} {
    zlib push gunzip $handle
  }
  fconfigure $handle -translation auto -encoding iso8859-1
  set conditions [dict create]
  while {[dict size $conditions] < 3 && [gets $handle line] >= 0} {
    if {[regexp {^\s*library\s*\(\s*([^)\s]+)\s*\)} $line -> name]} {
      dict set conditions library $name
    } elseif {[regexp {^\s*nom_(voltage|temperature)\s*:\s*([-0-9.eE+]+)\s*;} $line -> quantity value]} {
      dict set conditions $quantity $value
    }
  }
  close $handle
  if {[dict size $conditions] < 3} {
    fail "no library name, nom_voltage and nom_temperature in $liberty_file"
  }
  return $conditions
}

# =============================================================================
# Bench run
# =============================================================================
set log_file $results_dir/$run_name.log
set bench_log [read_text $log_file]

if {![regexp -line {^test (\S+) seed (\d+) period ([0-9.]+) ns$} $bench_log -> test_name seed period_ns]} {
  fail "no test line in $log_file"
}
if {$test_name ne $run_name} {
  fail "$log_file is of the $test_name test, not $run_name"
}

# The last verdict counts, as the simulation rule judges it.
set verdict [lindex [regexp -all -inline -line {^BENCH \S+$} $bench_log] end]
if {$verdict ne "BENCH PASS"} {
  fail "the $run_name run did not end in BENCH PASS in $log_file"
}

if {![regexp -line "^FIGURE ${figure_name}_start_ns (\\d+)$" $bench_log -> start_ns] ||
    ![regexp -line "^FIGURE ${figure_name}_end_ns (\\d+)$" $bench_log -> end_ns] ||
    $end_ns <= $start_ns} {
  fail "no FIGURE $figure_name window in $log_file"
}

# =============================================================================
# Annotation
# =============================================================================
set annotation_file $results_dir/$run_name.annotation
if {![file readable $annotation_file]} {
  fail "$annotation_file is missing"
}
if {[catch {annotated_pins $annotation_file} pin_counts]} {
  fail $pin_counts
}
lassign $pin_counts dumped_pins total_pins
set dumped_pct [expr {$total_pins > 0 ? 100.0 * $dumped_pins / $total_pins : 0.0}]
if {$dumped_pct < $minimum_pct} {
  fail [format "%.1f%% of the pins annotated from the dump, below %s%%" $dumped_pct $minimum_pct]
}

# =============================================================================
# Inputs of the analysis
# =============================================================================
set inputs [dict create]
foreach line [split [read_text $results_dir/$run_name.inputs] "\n"] {
  if {[llength $line] >= 2} {
    dict lappend inputs [lindex $line 0] [lrange $line 1 end]
  }
}
foreach key {corner liberty netlist spef clock macro scope} {
  if {![dict exists $inputs $key]} {
    fail "no $key in $results_dir/$run_name.inputs"
  }
}

# =============================================================================
# Netlist and parasitics against the views
# =============================================================================
set design_rows {}
foreach {key view_file} [list netlist $view_netlist spef $view_spef] {
  lassign [lindex [dict get $inputs $key] 0] analysed_file analysed_digest
  if {![file readable $view_file]} {
    fail "$view_file is missing"
  }
  set view_digest [lindex [exec sha256sum $view_file] 0]
  if {$view_digest ne $analysed_digest} {
    fail "[file tail $view_file] does not match $analysed_file, which the analysis read"
  }
  lappend design_rows [format "%-18s SHA-256 %s" [file tail $view_file] $view_digest]
}

# =============================================================================
# Corner
# =============================================================================
lassign [lindex [dict get $inputs macro] 0] macro_cell macro_count

set liberty_rows {}
set corner_conditions {}
foreach entry [dict get $inputs liberty] {
  set liberty_file [lindex $entry 0]
  set conditions [liberty_conditions $liberty_file]
  set voltage     [format %.2f [dict get $conditions voltage]]
  set temperature [format %g [dict get $conditions temperature]]
  if {$corner_conditions eq ""} {
    set corner_conditions [list $voltage $temperature]
  } elseif {$corner_conditions ne [list $voltage $temperature]} {
    fail "$liberty_file is at $voltage V, $temperature C, unlike the others"
  }
  set liberty_row [file tail $liberty_file]
  if {[dict get $conditions library] eq $macro_cell} {
    append liberty_row " (typical view only)"
  }
  lappend liberty_rows $liberty_row
}
lassign $corner_conditions corner_voltage corner_temperature

# =============================================================================
# Power
# =============================================================================
set groups_text [string trimright [read_text $results_dir/$run_name.groups]]
if {![regexp -line {^Total\s} $groups_text]} {
  fail "no Total row in $results_dir/$run_name.groups"
}

set power [json::json2dict [read_text $results_dir/$run_name.json]]
set total_mw [expr {1e3 * [dict get $power Total total]}]
set macro_mw [expr {1e3 * [dict get $power Macro total]}]
set cells_mw [expr {1e3 * ([dict get $power Total total] - [dict get $power Macro total] - [dict get $power Pad total])}]

# =============================================================================
# Report
# =============================================================================
lassign [lindex [dict get $inputs clock] 0] clock_name clock_period clock_unit
set title "Rideau-TNR power report, $run_name run"

set lines [list $title [string repeat = [string length $title]] ""]

lappend lines "1. Activity source" "------------------"
lappend lines [format "%-18s +test=%s, seed %s, %s ns clock" "Bench run" $test_name $seed $period_ns]
lappend lines [format "%-18s %s" "Stimulus" $stimulus]
lappend lines [format "%-18s %s" "Bench result" $verdict]
lappend lines [format "%-18s %s ns to %s ns (%d ns, FIGURE %s)" "Window" $start_ns $end_ns \
                 [expr {$end_ns - $start_ns}] $figure_name]
lappend lines [format "%-18s %s" "Dump scope" [lindex [dict get $inputs scope] 0]]
lappend lines [format "%-18s %d of %d from the dump (%.1f%%, at least %s%%)" "Annotated pins" \
                 $dumped_pins $total_pins $dumped_pct $minimum_pct]
lappend lines ""

lappend lines "2. Netlist and parasitics" "-------------------------"
lappend lines {*}$design_rows
lappend lines "" "Both digests are of the files that the analysis read, and equal those of the views."
lappend lines ""

lappend lines "3. Corner" "---------"
lappend lines [format "%-18s %s, %s V, %s C" "Corner" [lindex [dict get $inputs corner] 0] \
                 $corner_voltage $corner_temperature]
lappend lines [format "%-18s %s, %g %s period, propagated" "Clock" $clock_name $clock_period $clock_unit]
set label "Liberty"
foreach liberty_row $liberty_rows {
  lappend lines [format "%-18s %s" $label $liberty_row]
  set label ""
}
lappend lines ""

lappend lines "4. Power by group" "-----------------"
lappend lines {*}[split $groups_text "\n"]
lappend lines ""

lappend lines "5. SRAM macros" "--------------"
lappend lines [format "%-18s %.4f mW of %.4f mW, an estimate" "Macro group" $macro_mw $total_mw]
lappend lines [format "%-18s %.4f mW, the total less Macro and Pad" "Standard cells" $cells_mw]
lappend lines "" \
  "The Macro group holds the $macro_count $macro_cell SRAMs. Their Liberty view" \
  "is typical only, so their power and the pin loads that they put on the" \
  "standard cells are estimates."

set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
puts "power_view: wrote $report_file"
