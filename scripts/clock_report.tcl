# -----------------------------------------------------------------------------
# clock_report.tcl
# Insertion delay and skew of the clock tree
# -----------------------------------------------------------------------------
set corners {slow fast}
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir read_corners.tcl]
source [file join $flow_dir clock_groups.tcl]

read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(STAGE_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(STAGE_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# =============================================================================
# Sinks
# =============================================================================
set flop_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {[$master isBlock]} {
    lappend macro_pins $pin
  } else {
    lappend flop_pins $pin
  }
}

set table [open $::env(CLOCK_TABLE) w]
puts $table [format "%-6s %-8s %6s %9s %9s %9s %9s" corner sinks count min mean max spread]
foreach corner $corners {
  foreach {kind pins} [list registers $flop_pins SRAMs $macro_pins] {
    set arrivals {}
    foreach pin $pins {
      set arrival [clock_rise_arrival $pin $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      error "clock_report: no clock arrives at the $kind at $corner"
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $table [format "%-6s %-8s %6d %9.1f %9.1f %9.1f %9.1f" $corner $kind [llength $arrivals] $low $mean $high \
      [expr {$high - $low}]]
  }
}

# =============================================================================
# SRAM clock lead
# =============================================================================

# Lead of each SRAM's clock over the median clock of the registers that drive
# its inputs, at the slow corner, where the lead is set, and at the fast
# corner, where hold is met
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

puts $table ""
puts $table [format "%-30s %9s %9s %7s %8s" SRAM registers clock lead drivers]
set fast_leads {}
foreach pin $macro_pins {
  set cell [get_cells -of_objects $pin]
  set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
  set arrivals {}
  set fast_arrivals {}
  foreach register [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
    if {[llength $clock_pin] == 1} {
      lappend arrivals [clock_rise_arrival $clock_pin slow]
      lappend fast_arrivals [clock_rise_arrival $clock_pin fast]
    }
  }
  if {![llength $arrivals]} {
    error "clock_report: no registers drive [get_full_name $cell]"
  }
  set median [median $arrivals]
  set arrival [clock_rise_arrival $pin slow]
  puts $table [format "%-30s %9.1f %9.1f %7.1f %8d" [get_full_name $cell] $median $arrival \
    [expr {$median - $arrival}] [llength $arrivals]]
  lappend fast_leads [get_full_name $cell] [expr {[median $fast_arrivals] - [clock_rise_arrival $pin fast]}]
}

# The tap paths hold more wire than the register tree, and wire does not
# speed up at the fast corner, so the lead that hold sees there is smaller.
puts $table ""
puts $table [format "%-30s %9s" SRAM "fast lead"]
foreach {name lead} $fast_leads {
  puts $table [format "%-30s %9.1f" $name $lead]
}

# =============================================================================
# Gated groups against their neighbours
# =============================================================================
set early_limit 5.0
set groups [gated_groups [flop_arrivals slow]]
set early [lmap group $groups {expr {[lindex $group 4] > $early_limit ? $group : [continue]}}]
puts $table ""
puts $table [format "Gated groups at slow, earliest against the flops within %.0f um: %d of %d more than %.0f ps early" \
  $::clock_group_reach_um [llength $early] [llength $groups] $early_limit]
puts $table [format "%-58s %6s %9s %11s %7s" "clock gate" flops mean neighbours early]
foreach group [lrange $groups 0 9] {
  lassign $group gate count mean neighbours difference
  puts $table [format "%-58s %6d %9.1f %11.1f %7.1f" [$gate getName] $count $mean $neighbours $difference]
}

# =============================================================================
# Tree above and below the gates
# =============================================================================
set block [ord::get_db_block]
set above 0
set nets [list [[$block findBTerm clk] getNet]]
set gates 0
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach term [[lindex $nets $index] getITerms] {
    set master [[$term getInst] getMaster]
    if {![$term isInputSignal]} {
      continue
    }
    if {[string match BUF* [$master getName]]} {
      incr above
      lappend nets [[[$term getInst] findITerm Y] getNet]
    } elseif {[string match ICG* [$master getName]]} {
      incr gates
    }
  }
}
set buffers 0
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL" &&
      [sta::is_clock [get_pins -quiet "[$inst getName]/Y"]]} {
    incr buffers
  }
}
puts $table ""
puts $table [format "Clock gates on the trunk: %d, buffers above them: %d, below them: %d" \
  $gates $above [expr {$buffers - $above}]]
close $table
puts [exec cat $::env(CLOCK_TABLE)]
