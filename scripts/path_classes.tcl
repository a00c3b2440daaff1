# -----------------------------------------------------------------------------
# path_classes.tcl
# Setup at SS or hold at FF, endpoints by path class
# -----------------------------------------------------------------------------
set check   [expr {[info exists ::env(CLASS_CHECK)] ? $::env(CLASS_CHECK) : "setup"}]
set corners [dict get {setup slow hold fast} $check]
source [file join [file dirname [info script]] .. flow read_corners.tcl]

read_db $::env(STAGE_ODB)

# The SDC picks its port reference register from the annotated tree, so a
# routed block's SPEF is read before it as well as after.
set ::clock_tree_built [expr {[info exists ::env(STAGE_TREE)] || [info exists ::env(STAGE_SPEF)]}]
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
}
read_sdc $::env(STAGE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# =============================================================================
# Class rules
# =============================================================================
# Active configuration of the decoder, read by the datapath all stripe long,
# and the copies of it that the datapath units load at stripe start
set quasi_static {^u_packet_decoder\.(black_level|vst_scale|vst_offset|inverse_scale|weight|table_shift|stripe_rows|reference_enable|cfa_order)(\[|\$|$)|^u_(blender|noise_cur|noise_ref)\.stripe_}

# Registers of the reset and the registered downstream ready, with copies
set reset_names  {(^|\.)reset(_copy)?(\[[0-9]+\])?\$}
set stall_names  {(^|\.)(stall|step_hold|ready_q|out_ready_q)[a-z_]*(\[[0-9]+\])?\$}

# Gain-write handshake between the decoder and the statistics unit
set handshake {^u_packet_decoder\.gain_wr_|^u_tile_stats\.(gain_wr|want_gain|stage_)}

proc register_base {name} {
  regsub {\$.*$} $name {} name
  regsub {(\[[0-9]+\])+$} $name {} name
  return $name
}

proc pin_owner {pin} {
  if {[get_property $pin is_port]} {
    return [list port [get_full_name $pin]]
  }
  set inst [get_property $pin instance]
  set master [get_property [get_property $inst liberty_cell] name]
  return [list $master [get_full_name $inst]]
}

# A register whose own output reaches its input is in a loop, whatever the
# worst path's start. The cone is traced only for endpoints near failing.
proc in_own_fanin {end} {
  if {[get_property $end is_port]} {
    return 0
  }
  set inst [get_property $end instance]
  foreach pin [get_fanin -to $end -startpoints_only -flat] {
    if {![get_property $pin is_port] && [get_property $pin instance] eq $inst} {
      return 1
    }
  }
  return 0
}

proc path_class {start end slack} {
  global quasi_static reset_names stall_names handshake
  lassign [pin_owner $start] start_master start_name
  lassign [pin_owner $end] end_master end_name

  if {[string match fakeram* $start_master] || [string match fakeram* $end_master]} {
    return sram
  }
  if {$start_master eq "port"} {
    if {[string match ICG* $end_master]} {
      return port_to_gate_enable
    }
    return port_to_register
  }
  if {$end_master eq "port"} {
    return port_to_register
  }
  if {[regexp $reset_names $start_name]} {
    return reset
  }
  if {[regexp $stall_names $start_name]} {
    return stall
  }
  if {[regexp $quasi_static $start_name]} {
    return quasi_static_operands
  }
  if {[register_base $start_name] eq [register_base $end_name]} {
    return loops
  }
  if {$slack < $::env(CLASS_LOOP_CHECK_PS) && ![string match ICG* $end_master] && [in_own_fanin $end]} {
    return loops
  }
  if {[regexp $handshake $start_name] && [regexp $handshake $end_name]} {
    return loops
  }
  if {[string match ICG* $end_master]} {
    return stall
  }
  return feed_forward_datapath
}

# =============================================================================
# Endpoints
# =============================================================================
set classes {feed_forward_datapath quasi_static_operands loops stall reset port_to_register port_to_gate_enable sram}
foreach class $classes {
  set count($class) 0
  set failing($class) 0
  set worst($class) ""
  set tns($class) 0.0
  set example($class) ""
}

set paths [find_timing_paths -path_delay [dict get {setup max hold min} $check] -group_path_count 100000 \
             -endpoint_path_count 1 -slack_max $::env(CLASS_SLACK_MAX_PS)]
if {[llength $paths] == 0} {
  puts "path_classes: no $check path"
  exit 1
}

set total 0
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set class [path_class $start $end $slack]
  incr count($class)
  incr total
  if {$slack < 0} {
    incr failing($class)
    set tns($class) [expr {$tns($class) + $slack}]
  }
  if {$worst($class) eq "" || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "[get_full_name $start] -> [get_full_name $end]"
  }
}

set report [open $::env(CLASS_REPORT) w]
if {$check eq "hold"} {
  puts $report "Hold at [dict get $corner_tags [lindex $corners 0]], endpoints within $::env(CLASS_SLACK_MAX_PS) ps"
  puts $report ""
}
puts $report [format "%-22s %9s %9s %10s %12s  %s" Class Endpoints Failing "Worst ps" "TNS ps" "Worst path"]
foreach class $classes {
  set worst_text [expr {$worst($class) eq "" ? "n/a" : [format %.1f $worst($class)]}]
  puts $report [format "%-22s %9d %9d %10s %12.1f  %s" $class $count($class) $failing($class) $worst_text \
                  $tns($class) $example($class)]
}
puts $report "endpoints within $::env(CLASS_SLACK_MAX_PS) ps: $total"

# Worst paths with the distance between their start and end
# The placement of the units is judged by how far apart the ends of the
# worst paths sit, so a unit that a cut moved shows as a long path.
proc pin_location {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
    return [lrange [$term getFirstPinLocation] 1 2]
  }
  return [lrange [$db_pin getAvgXY] 1 2]
}

set worst_count 40
set sorted [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
set units_per_um [[ord::get_db_block] getDbUnitsPerMicron]
puts $report ""
puts $report "$worst_count worst endpoints, with the distance from start to end"
puts $report [format "%9s %9s  %s" "Slack ps" "Apart um" "Start -> end"]
set distances {}
foreach item [lrange $sorted 0 [expr {$worst_count - 1}]] {
  lassign $item slack path
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lassign [pin_location $start] start_x start_y
  lassign [pin_location $end] end_x end_y
  set apart [expr {(abs($start_x - $end_x) + abs($start_y - $end_y)) / double($units_per_um)}]
  lappend distances $apart
  puts $report [format "%9.1f %9.1f  %s -> %s" $slack $apart [get_full_name $start] [get_full_name $end]]
}
puts $report [format "apart: %.1f to %.1f um over the %d worst endpoints" \
                [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances] [llength $distances]]
close $report
puts "path_classes: $total endpoints sorted"
