# -----------------------------------------------------------------------------
# view_ports.tcl
# Port slack of the block or of its Liberty view
# -----------------------------------------------------------------------------

# One corner to a session, as the views are written.
set corner $::env(PORTS_CORNER)
set corners [list $corner]
if {[catch {source [file join [file dirname [info script]] .. flow read_corners.tcl]} message]} {
  error "view_ports: cannot read the $corner corner: $message"
}
set_thread_count $::env(THREADS)
set way $::env(PORTS_WAY)
set constraints $::env(PORTS_SDC)
set ::clock_tree_built 1

# =============================================================================
# Design
# =============================================================================
# The SDC picks its reference register from the annotated tree, and a load
# set after the annotation is timed wrongly until the SPEF is read again.
switch $way {
  block {
    read_verilog $::env(PORTS_NETLIST)
    link_design rideau_tnr
    read_spef $::env(PORTS_SPEF)
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    read_spef $::env(PORTS_SPEF)
  }
  model {
    read_liberty $::env(PORTS_LIB)
    read_verilog $::env(PORTS_WRAPPER)
    link_design view_ports_top
    set library [[[[get_cells u_tnr] liberty_cell] liberty_library] name]
    if {$library ne "rideau_tnr_$corner"} {
      error "view_ports: u_tnr is linked to $library, not to the $corner view rideau_tnr_$corner"
    }
    read_sdc $constraints
    set_propagated_clock [all_clocks]
  }
  default {
    error "view_ports: PORTS_WAY is $way, not block or model"
  }
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# =============================================================================
# Port groups
# =============================================================================
set groups {
  cur_data  {cur_data[*] cur_packet cur_last}
  cur_valid {cur_valid}
  cur_ready {cur_ready}
  ref_data  {ref_data[*]}
  ref_valid {ref_valid}
  ref_ready {ref_ready}
  out_data  {out_data[*] out_packet out_last}
  out_valid {out_valid}
  out_ready {out_ready}
  rst_n     {rst_n}
  scan_en   {scan_en}
  scan_in   {scan_in[*]}
  scan_out  {scan_out[*]}
}

# Every port but the clock must fall in exactly one group.
set grouped [dict create]
dict for {group patterns} $groups {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {[dict exists $grouped $name]} {
      error "view_ports: $name falls in [dict get $grouped $name] and $group"
    }
    dict set grouped $name $group
  }
}
set clock_ports [lmap pin [get_property [get_clocks clk] sources] {get_full_name $pin}]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $grouped $name] && $name ni $clock_ports} {
    error "view_ports: $name is in no port group"
  }
}

# =============================================================================
# Budget reference
# =============================================================================
# The block counts its port budgets from the register that the SDC chose near
# the mean clock arrival. The view has no register, so its budgets count from
# the clock edge at the pin, and the comparison adds the block's reference
# from this table: the late or early arrival at that register, with the
# reconvergence credit of the path. Outputs are captured at the reference,
# which proves that the register asked for again is the SDC's.
set reference_early 0.0
set reference_late 0.0
if {$way eq "block"} {
  set outside [at_mean_arrival clk]
  if {[lindex $outside end-1] ne "-reference_pin"} {
    error "view_ports: the budgets of clk have no reference register ($outside)"
  }
  set reference_pin [lindex $outside end]
  sta::with_output_to_variable arrivals [list report_arrival -digits 4 $reference_pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrivals -> reference_early reference_late]} {
    error "view_ports: no rising arrival at [get_full_name $reference_pin]: $arrivals"
  }
  puts "view_ports: reference [get_full_name $reference_pin], early $reference_early ps, late $reference_late ps"
}

# =============================================================================
# Worst path of every port
# =============================================================================
set result [open $::env(PORTS_RESULT).new w]
if {$way eq "block"} {
  puts $result "# reference [get_full_name $reference_pin] $reference_early $reference_late"
}
puts $result [join {group port direction check slack reference endpoint} \t]
set counted 0

dict for {name group} $grouped {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set pin [[sta::top_instance] find_pin $name]
  set constant [sta::pin_case_logic_value $pin]

  foreach {check side} {setup max hold min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }

    if {![llength $ends]} {
      set state [expr {$constant in {0 1} ? "constant$constant" : "none"}]
      puts $result [join [list $group $name $direction $check $state 0.00 -] \t]
      continue
    }

    set end [lindex $ends 0]
    set slack [ps [$end slack]]
    set credit [ps [$end check_crpr]]
    set sign [expr {$check eq "setup" ? 1 : -1}]

    # Slack of the view plus this reference gives the block's budgets.
    set reference 0.00
    if {$way eq "block"} {
      if {$direction eq "input"} {
        set launch [expr {$check eq "setup" ? $reference_late : $reference_early}]
        set reference [format %.2f [expr {$sign * ($credit - $launch)}]]
      } else {
        set capture [ps [$end target_clk_delay]]
        set expected [expr {$check eq "setup" ? $reference_early : $reference_late}]
        if {abs($capture - $expected) > 0.01} {
          error "view_ports: $name $check is captured at $capture ps, not at the reference's $expected ps"
        }
        set reference [format %.2f [expr {$sign * ($capture + $credit)}]]
      }
    }

    puts $result [join [list $group $name $direction $check $slack $reference [get_full_name [$end pin]]] \t]
    incr counted
  }
}
close $result
file rename -force $::env(PORTS_RESULT).new $::env(PORTS_RESULT)
puts "view_ports: $way at $corner, [dict size $grouped] ports, $counted paths"
