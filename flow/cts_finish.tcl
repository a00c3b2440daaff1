# -----------------------------------------------------------------------------
# cts_finish.tcl
# SRAM clock taps, constraints and repair after the tree
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set db [ord::get_db]
set lead $::env(SRAM_CLOCK_LEAD_PS)
set report [open [file join $::env(REPORTS_DIR) 4_sram_clock.rpt] w]

proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts_finish: no rising clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc rise_slew {pin scene} {
  with_output_to_variable text {report_slews -scene $scene $pin}
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "cts_finish: no slew at [get_full_name $pin]"
  }
  return $late
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Buffers between each SRAM input and the logic that drives it
proc macro_input_buffers {macros} {
  set count 0
  foreach cell $macros {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL"} {
        set driver "NULL"
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} {
            set driver [$term getInst]
          }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
          break
        }
        incr count
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return $count
}

# =============================================================================
# Register tree
# =============================================================================

# Nets of the clock above the gates, reached through buffers alone
estimate_parasitics -placement
set clock_net [[$block findBTerm clk] getNet]
set tree_nets [list $clock_net]
set tree_drivers [list {}]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach term [[lindex $tree_nets $index] getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend tree_nets [[$inst findITerm Y] getNet]
    lappend tree_drivers [$inst getName]
  }
}

# The port's own net is no tap. It carries the top's driver, so a long
# wire there slows every branch of the tree.
set taps {}
foreach net $tree_nets driver $tree_drivers {
  if {$driver eq ""} {
    continue
  }
  lappend taps [list $net [rise_arrival [get_pins "$driver/Y"] slow]]
}

# =============================================================================
# SRAM taps
# =============================================================================

# Each SRAM's clock gate is placed beside the macro's clock pin, so that it
# drives the pin's 25 fF over a short wire, and gets a buffer of its own
# beside it, so that the long wire from the tap is driven apart from the
# tap's other loads. The tap is then moved along the tree until the pin
# arrives within 5 ps of the target.
proc nearest_tap {taps wanted tried} {
  set best {}
  foreach tap $taps {
    if {[lindex $tap 0] in $tried} {
      continue
    }
    if {$best eq "" || abs([lindex $tap 1] - $wanted) < abs([lindex $best 1] - $wanted)} {
      set best $tap
    }
  }
  return $best
}

set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]

# The macro's clock pin takes 25 fF, which the synthesized ICGx2 drives with
# 120 ps of slew at the slow corner. The gate starts at ICGx5 and is sized
# within 75 ps at slow, some 50 ps at typical, against sign-off's 60.
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set gate_sizes {ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
set gate_slew_limit 75.0
set macros [get_cells -filter "ref_name == fakeram_256x64"]
set chosen {}
set index 0
foreach cell $macros {
  set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
  set arrivals {}
  foreach register [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
    if {[llength $clock_pin] == 1} {
      lappend arrivals [rise_arrival $clock_pin slow]
    }
  }
  if {![llength $arrivals]} {
    error "cts_finish: no registers drive [get_full_name $cell]"
  }
  set target [expr {[median $arrivals] - $lead}]

  set inst [$block findInst [get_full_name $cell]]
  set gate "NULL"
  foreach term [[[$inst findITerm clk] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set gate [$term getInst]
    }
  }
  set macro_box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set side [expr {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set x [expr {$side < 0 ? [$macro_box xMin] - 3000 : [$macro_box xMax] + 3000}]
  $gate swapMaster $gate_master
  $gate setLocation $x [$pin_box yMin]
  $gate setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_${index}_buffer"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  $buffer setLocation [expr {$x + $side * 3000}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  set clock_pin [get_pins -of_objects $cell -filter "name == clk"]

  set tried {}
  set wanted [expr {$target - 85.0}]
  set best_tap {}
  set best_miss 1e9
  for {set round 0} {$round < 6} {incr round} {
    set tap [nearest_tap $taps $wanted $tried]
    if {$tap eq ""} {
      break
    }
    lappend tried [lindex $tap 0]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $tap 0]
    estimate_parasitics -placement
    set miss [expr {[rise_arrival $clock_pin slow] - $target}]
    if {abs($miss) < abs($best_miss)} {
      set best_tap $tap
      set best_miss $miss
    }
    if {abs($miss) <= 5.0} {
      break
    }
    set wanted [expr {[lindex $tap 1] - $miss}]
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $best_tap 0]

  # The taps lie some 20 ps apart, so the buffer size takes up the rest.
  set best_master $buffer_master
  foreach size {BUFx4 BUFx6f BUFx10 BUFx12f BUFx16f} {
    $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_L]
    estimate_parasitics -placement
    set miss [expr {[rise_arrival $clock_pin slow] - $target}]
    if {abs($miss) < abs($best_miss)} {
      set best_master [$buffer getMaster]
      set best_miss $miss
    }
  }
  $buffer swapMaster $best_master

  # The gate's size and threshold take up what the buffer leaves.
  set best_gate [$gate getMaster]
  foreach size $gate_sizes {
    foreach vt {L R} {
      $gate swapMaster [$db findMaster ${size}_ASAP7_75t_$vt]
      estimate_parasitics -placement
      if {[rise_slew $clock_pin slow] > $gate_slew_limit} {
        continue
      }
      set miss [expr {[rise_arrival $clock_pin slow] - $target}]
      if {abs($miss) < abs($best_miss)} {
        set best_gate [$gate getMaster]
        set best_miss $miss
      }
    }
  }
  $gate swapMaster $best_gate
  lappend chosen [list $cell [median $arrivals] [llength $arrivals]]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

puts $report [format "%-30s %9s %9s %7s %8s %7s" SRAM registers clock lead drivers slew]
foreach entry $chosen {
  lassign $entry cell register_arrival drivers
  set clock_pin [get_pins -of_objects $cell -filter "name == clk"]
  set clock_arrival [rise_arrival $clock_pin slow]
  puts $report [format "%-30s %9.1f %9.1f %7.1f %8d %7.1f" [get_full_name $cell] \
    $register_arrival $clock_arrival [expr {$register_arrival - $clock_arrival}] $drivers [rise_slew $clock_pin slow]]
}

# =============================================================================
# Gated groups
# =============================================================================

# The tree builder balances on a wire model of its own, which leaves some
# groups of flops, most of them small ones that their gate drives directly,
# clocked 5 to 20 ps before the flops around them. Each group more than
# 3 ps early is slowed towards its neighbours: by a slower gate (RVT or
# ICGx1) for a few ps, or by a buffer below the gate for more, so that the
# ungated tree above the gates does not grow. The choice nearest the
# neighbours wins, and a group that no choice brings nearer stays as it is.
# Slowing a group moves its neighbours' mean, so this runs twice, and the
# limit lies below the clock report's 5 ps to leave room for the repair.
# It runs after the SRAM taps, whose buffers load the trunk. The SRAM leads
# that it moves are set again on the extracted block in the ECO stage.
source [file join [file dirname [info script]] clock_groups.tcl]
set early_limit 3.0

proc group_mean {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [clock_rise_arrival [sta::db_to_sta_pin [$inst findITerm CLK]] slow]}]
  }
  return [expr {$sum / [llength $insts]}]
}

proc group_misses {early_groups members} {
  estimate_parasitics -placement
  set misses [dict create]
  foreach entry $early_groups {
    lassign $entry gate neighbours
    dict set misses $gate [expr {[group_mean [dict get $members $gate]] - $neighbours}]
  }
  return $misses
}

proc keep_better {best choice misses} {
  dict for {gate miss} $misses {
    if {abs($miss) < abs([lindex [dict get $best $gate] 1])} {
      dict set best $gate [list $choice $miss]
    }
  }
  return $best
}

set counts [dict create gate 0 buffer 0 none 0]
set buffer_index 0
for {set round 1} {$round <= 2} {incr round} {
  set arrivals [flop_arrivals slow]
  set members [dict create]
  dict for {inst arrival} $arrivals {
    set gate [clock_gate_of $inst]
    if {$gate ne ""} {
      dict lappend members $gate $inst
    }
  }

  # Each early group keeps its best choice so far: what, and its miss
  set early_groups {}
  set best [dict create]
  foreach group [gated_groups $arrivals] {
    lassign $group gate count mean neighbours early
    if {$early > $early_limit} {
      lappend early_groups [list $gate $neighbours [$gate getMaster]]
      dict set best $gate [list {} [expr {-$early}]]
    }
  }

  # Slower gates
  foreach master {ICGx2_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_R} {
    foreach entry $early_groups {
      [lindex $entry 0] swapMaster [$db findMaster $master]
    }
    set best [keep_better $best [list gate $master] [group_misses $early_groups $members]]
  }
  foreach entry $early_groups {
    [lindex $entry 0] swapMaster [lindex $entry 2]
  }

  # A buffer below the gate
  set buffers [dict create]
  foreach entry $early_groups {
    set gate [lindex $entry 0]
    set gated_net [[$gate findITerm GCLK] getNet]
    set net [odb::dbNet_create $block "clock_balance_$buffer_index"]
    $net setSigType CLOCK
    foreach term [$gated_net getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $net
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "clock_balance_${buffer_index}_buffer"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    dict set buffers $gate $buffer
    incr buffer_index
  }
  foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8} {
    dict for {gate buffer} $buffers {
      $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_L]
    }
    set best [keep_better $best [list buffer ${size}_ASAP7_75t_L] [group_misses $early_groups $members]]
  }

  # Each group's best choice
  foreach entry $early_groups {
    lassign $entry gate neighbours
    lassign [dict get $best $gate] choice miss
    lassign $choice kind master
    set buffer [dict get $buffers $gate]
    if {$kind eq "buffer"} {
      $buffer swapMaster [$db findMaster $master]
    } else {
      set net [[$buffer findITerm Y] getNet]
      set gated_net [[$buffer findITerm A] getNet]
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          $term disconnect
          $term connect $gated_net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      if {$kind eq "gate"} {
        $gate swapMaster [$db findMaster $master]
      }
    }
    dict incr counts [expr {$kind eq "" ? "none" : $kind}]
    puts [format "Clock balance %d: %s %s, %.1f ps from its neighbours" $round [$gate getName] \
      [expr {$kind eq "" ? "as it was" : "$kind $master"}] $miss]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts $report ""
puts $report [format "Gated groups slowed towards their neighbours: %d by a slower gate, %d by a buffer below the gate, %d left" \
  [dict get $counts gate] [dict get $counts buffer] [dict get $counts none]]

# =============================================================================
# Constraints after the tree
# =============================================================================

# The port budgets in the SDC count from the mean arrival at the registers,
# which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================
set buffers_before [macro_input_buffers $macros]
repair_timing_helper
detailed_placement
estimate_parasitics -placement
set buffers_after [macro_input_buffers $macros]

puts $report ""
puts $report [format "Buffers on SRAM inputs: %d before repair, %d after, %d added for hold at fast" \
  $buffers_before $buffers_after [expr {$buffers_after - $buffers_before}]]
close $report
puts [exec cat [file join $::env(REPORTS_DIR) 4_sram_clock.rpt]]

report_checks -path_delay max -scene slow -format slack_only -digits 1
report_checks -path_delay min -scene fast -format slack_only -digits 1
