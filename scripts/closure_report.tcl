# -----------------------------------------------------------------------------
# closure_report.tcl
# Worst endpoints of the routed block by unit and class
# -----------------------------------------------------------------------------

# One corner to a session, because several corners in one session mix the
# clock latencies that the port budgets are counted from.
set corner $::env(CLOSURE_CORNER)
set corners [list $corner]
if {[catch {source [file join [file dirname [info script]] .. flow read_corners.tcl]} message]} {
  error "closure_report: cannot read the $corner corner: $message"
}
set_thread_count $::env(THREADS)

read_db $::env(STAGE_ODB)

# =============================================================================
# Timing models
# =============================================================================
# A cell with signal pins and no model would drop out of timing unseen.
set block [ord::get_db_block]
set unmodelled {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signal_pins 0
  foreach term [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK}} {
      incr signal_pins
    }
  }
  if {$signal_pins && ![llength [get_lib_cells -quiet */$master]]} {
    lappend unmodelled $master
  }
}
if {[llength $unmodelled]} {
  error "closure_report: no $corner timing model for [join $unmodelled {, }]"
}

# =============================================================================
# Constraints and parasitics
# =============================================================================

# The SDC picks its port reference register from the annotated tree, and a
# load that it sets after the annotation is timed wrongly until the SPEF is
# read again, so the SPEF is read on both sides of it.
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

set mode [file rootname [file tail $::env(STAGE_SDC)]]
set check $::env(CLOSURE_CHECK)
set path_delay [dict get {setup max hold min} $check]
set picoseconds [expr {[sta::unit_scale time] / 1e-12}]

# =============================================================================
# Registered stall and clock-gate enables
# =============================================================================
set stall_cells [get_cells -quiet "$::env(CLOSURE_STALL)*"]
set stall [get_full_name $stall_cells]
if {[llength $stall_cells] != 1 || $stall ni [lmap cell [all_registers -cells] {get_full_name $cell}]} {
  error "closure_report: $::env(CLOSURE_STALL) names [llength $stall_cells] instances, not one register"
}

set gate_cells [get_cells -quiet -filter "is_clock_gate == 1"]
if {![llength $gate_cells]} {
  error "closure_report: no clock gate in the block"
}
set gate_enables {}
set enable_names {}
foreach cell $gate_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property [$pin liberty_port] is_clock]} {
      lappend gate_enables $pin
      dict set enable_names [get_full_name $pin] 1
    }
  }
}

# =============================================================================
# Unit and class of a path
# =============================================================================

# The unit is the instance at the top of the hierarchical name. Registers of
# the top module itself have a flat name and count as its own unit.
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set instance [get_full_name [get_cells -of_objects $pin]]
  set unit [lindex [split $instance ./] 0]
  if {$unit eq ""} {
    error "closure_report: no unit in the name of $instance"
  }
  if {$unit eq $instance} {
    return [[ord::get_db_block] getName]
  }
  return $unit
}

proc on_memory {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if {![llength $lib_cell]} {
    error "closure_report: [get_full_name $pin] has no timing model"
  }
  return [get_property $lib_cell is_memory]
}

proc path_class {start end} {
  if {[on_memory $start] || [on_memory $end]} {
    return SRAM
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return port
  }
  if {[dict exists $::enable_names [get_full_name $end]] ||
      [get_full_name [get_cells -of_objects $start]] eq $::stall} {
    return gating
  }
  return datapath
}

# =============================================================================
# Worst endpoints
# =============================================================================

# Every path group returns its own worst, so the ends are ranked together.
set count $::env(CLOSURE_COUNT)
set ends [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  error "closure_report: no $check path at $corner in $mode"
}
set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]

set rows {}
foreach item [lrange $ranked 0 [expr {$count - 1}]] {
  lassign $item slack end
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  lappend rows [list [format %.1f [expr {$slack * $picoseconds}]] [path_class $start $finish] \
    [unit_of $start] [unit_of $finish] [get_full_name $start] [get_full_name $finish]]
}

# =============================================================================
# Stall to clock-gate enables
# =============================================================================
if {$check eq "setup"} {
  set gate_ends [find_timing_paths -path_delay max -from $stall_cells -to $gate_enables \
    -group_path_count [llength $gate_enables] -endpoint_path_count 1 -sort_by_slack]
  if {![llength $gate_ends]} {
    error "closure_report: no path from $stall to a clock-gate enable at $corner in $mode"
  }
  set gate_ranked [lsort -real -index 0 [lmap end $gate_ends {list [get_property $end slack] $end}]]
  lassign [lindex $gate_ranked 0] gate_slack gate_worst

  # Each SRAM's own gate sits ahead of the SRAM's clock lead, so its enable
  # is timed against the earliest clock of all the gates.
  set sram_rows {}
  foreach macro [get_cells -filter "ref_name == fakeram_256x64"] {
    set clock_net [get_nets -of_objects [get_pins -of_objects $macro -filter "name == clk"]]
    set gate [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
    if {[llength $gate] != 1 || ![get_property $gate is_clock_gate]} {
      error "closure_report: no clock gate drives [get_full_name $macro]"
    }
    set enable [get_pins -of_objects $gate -filter "name == ENA"]
    set from_stall [find_timing_paths -path_delay max -from $stall_cells -to $enable]
    set stall_slack [expr {[llength $from_stall] ? [format %.1f [expr {[get_property $from_stall slack] * $picoseconds}]] : "none"}]
    set any [find_timing_paths -path_delay max -to $enable]
    if {![llength $any]} {
      error "closure_report: the enable of [get_full_name $gate] is not timed at $corner in $mode"
    }
    with_output_to_variable text {report_arrival -digits 2 [get_pins -of_objects $gate -filter "name == CLK"]}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "closure_report: no rising clock at [get_full_name $gate]/CLK"
    }
    lappend sram_rows [list [get_full_name $macro] [get_full_name $gate] $stall_slack \
      [format %.1f [expr {[get_property $any slack] * $picoseconds}]] [format %.1f $late] \
      [get_full_name [get_property $any startpoint]]]
  }
}

# =============================================================================
# Paths through the cells of a later ECO
# =============================================================================
# CLOSURE_MARKED names the ECO's cells, first on each line (# starts a
# comment). The worst path through any of their pins is reported, so that
# the new logic is seen even where it is not among the worst endpoints.
set marked_rows {}
if {[info exists ::env(CLOSURE_MARKED)] && $::env(CLOSURE_MARKED) ne ""} {
  set marked_file [open $::env(CLOSURE_MARKED)]
  set marked_names {}
  foreach line [split [read $marked_file] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      lappend marked_names [lindex $line 0]
    }
  }
  close $marked_file
  set marked_pins {}
  foreach name $marked_names {
    set cell [get_cells -quiet [string map {\\ {}} $name]]
    if {[llength $cell] != 1} {
      error "closure_report: the ECO cell $name is not in the block"
    }
    foreach pin [get_pins -of_objects $cell] {
      lappend marked_pins $pin
    }
  }
  foreach {label option} [list into -to through -through] {
    set paths [find_timing_paths -path_delay $path_delay {*}$option $marked_pins -sort_by_slack]
    if {![llength $paths]} {
      error "closure_report: no $check path $label the ECO's cells at $corner in $mode"
    }
    set path [lindex $paths 0]
    lappend marked_rows [list $label [format %.1f [expr {[get_property $path slack] * $picoseconds}]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# =============================================================================
# Report
# =============================================================================
set header {rank slack_ps class start_unit end_unit startpoint endpoint}
set widths [lmap word $header {string length $word}]
foreach row $rows {
  set widths [lmap width $widths field [concat 0 $row] {expr {max($width, [string length $field])}}]
}
lassign $widths rank_width slack_width
set row_format "%${rank_width}s  %${slack_width}s"
foreach width [lrange $widths 2 end-1] {
  append row_format "  %-${width}s"
}
append row_format "  %s"

set report [open $::env(CLOSURE_REPORT) w]
puts $report "$check at $corner in $mode, [llength $rows] worst endpoints"
puts $report ""
puts $report [format $row_format {*}$header]
set rank 0
foreach row $rows {
  puts $report [format $row_format [incr rank] {*}$row]
}
if {$check eq "setup"} {
  puts $report ""
  puts $report "stall register to clock-gate enables at $corner in $mode"
  puts $report ""
  puts $report [format "%-18s %s" register $stall]
  puts $report [format "%-18s %d of %d" gates_reached [llength $gate_ends] [llength $gate_cells]]
  puts $report [format "%-18s %.1f ps" worst_slack [expr {$gate_slack * $picoseconds}]]
  puts $report [format "%-18s %s" worst_endpoint [get_full_name [get_property $gate_worst endpoint]]]
  puts $report ""
  puts $report "SRAM clock gates: slack from the stall register and from any start, gate clock arrival"
  puts $report ""
  set sram_format "%-16s %-28s %10s %10s %9s  %s"
  puts $report [format $sram_format sram gate stall_ps worst_ps clock_ps worst_start]
  foreach row $sram_rows {
    puts $report [format $sram_format {*}$row]
  }
}
if {[llength $marked_rows]} {
  puts $report ""
  puts $report "worst $check path into and through the ECO's [llength $marked_names] cells at $corner in $mode"
  puts $report ""
  foreach row $marked_rows {
    puts $report [format "%-8s %8s ps  %s -> %s" {*}$row]
  }
}
close $report
