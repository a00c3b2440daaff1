# -----------------------------------------------------------------------------
# eco.tcl
# Slew, load and clock repair on the routed block
# -----------------------------------------------------------------------------
set_thread_count $::env(THREADS)
set eco_dir $::env(ECO_DIR)
set corners {slow fast}
source [file join [file dirname [info script]] read_corners.tcl]

read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(STAGE_SPEF)
}

proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# =============================================================================
# Limits before the repair
# =============================================================================

# The flow's constraints leave scan_en free, so that the slew on its tree,
# which sign-off times in both modes, is seen here too.
report_check_types -max_slew -max_capacitance -violators -digits 3

# =============================================================================
# Fillers and incremental route
# =============================================================================
set filler_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict set filler_masters [[$inst getMaster] getName] 1
  }
}
set filler_masters [dict keys $filler_masters]
remove_fillers

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
global_route -start_incremental

# =============================================================================
# SRAM clock lead
# =============================================================================

# The lead is set when the tree is built, on estimated wires and before
# repair and routing, which moved it by up to 20 ps. The buffer ahead of each
# SRAM's clock gate is therefore sized again here on the extracted block,
# towards the same target.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 2 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no rising clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc sram_lead {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
  set arrivals {}
  foreach register [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
    if {[llength $clock_pin] == 1} {
      lappend arrivals [rise_arrival $clock_pin]
    }
  }
  if {![llength $arrivals]} {
    error "eco: no registers drive [get_full_name $cell]"
  }
  set sorted [lsort -real $arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  return [expr {$median - [rise_arrival [get_pins -of_objects $cell -filter "name == clk"]]}]
}

proc rise_slew {pin} {
  with_output_to_variable text {report_slews -scene slow $pin}
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "eco: no slew at [get_full_name $pin]"
  }
  return $late
}

# Size the gate or the buffer ahead of it towards the lead, keeping the
# macro's clock pin within 75 ps of slew at slow (some 50 ps at typical).
proc size_towards_lead {cell inst masters best_miss} {
  set clock_pin [get_pins -of_objects $cell -filter "name == clk"]
  set best_master [$inst getMaster]
  if {[rise_slew $clock_pin] > 75.0} {
    set best_miss 1e9
  }
  foreach master $masters {
    $inst swapMaster $master
    if {[rise_slew $clock_pin] > 75.0} {
      continue
    }
    set miss [expr {[sram_lead $cell] - $::lead_target}]
    if {abs($miss) < abs($best_miss)} {
      set best_master $master
      set best_miss $miss
    }
  }
  $inst swapMaster $best_master
  return $best_miss
}

proc masters {sizes vts} {
  set found {}
  foreach size $sizes {
    foreach vt $vts {
      set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
      if {$master ne "NULL"} {
        lappend found $master
      }
    }
  }
  return $found
}

set lead_target $::env(SRAM_CLOCK_LEAD_PS)
set buffer_masters [masters {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {L R}]
set gate_masters [masters {ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} {L R}]
foreach cell [get_cells -filter "ref_name == fakeram_256x64"] {
  set clock_term [[[ord::get_db_block] findInst [get_full_name $cell]] findITerm clk]
  set gate "NULL"
  foreach term [[$clock_term getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set gate [$term getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "eco: no clock gate drives [get_full_name $cell]"
  }
  set buffer "NULL"
  foreach term [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set buffer [$term getInst]
    }
  }
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco: no clock buffer drives [get_full_name $cell]"
  }
  set before_lead [sram_lead $cell]
  set best_miss [expr {$before_lead - $lead_target}]
  set best_miss [size_towards_lead $cell $gate $gate_masters $best_miss]
  set best_miss [size_towards_lead $cell $buffer $buffer_masters $best_miss]
  set best_miss [size_towards_lead $cell $gate $gate_masters $best_miss]
  set best_master [$buffer getMaster]
  puts [format "eco: SRAM clock %s lead %.1f -> %.1f ps with %s and %s" [get_full_name $cell] $before_lead \
    [expr {$lead_target + $best_miss}] [$best_master getName] [[$gate getMaster] getName]]
}

# =============================================================================
# Gated groups
# =============================================================================

# The groups of flops behind each clock gate were balanced on estimated
# wires when the tree was built. On the extracted block a group more than
# 5 ps before its neighbours gets the size and threshold of its gate, and of
# the one buffer below the gate where there is one, that bring it nearest
# them, within 75 ps of slew at slow at the pins they drive.
source [file join [file dirname [info script]] clock_groups.tcl]

proc driven_slew {inst} {
  set worst 0.0
  foreach term [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {[$term isInputSignal]} {
      set worst [expr {max($worst, [rise_slew [sta::db_to_sta_pin $term]])}]
    }
  }
  return $worst
}

proc group_miss {members neighbours} {
  set sum 0.0
  foreach inst $members {
    set sum [expr {$sum + [clock_rise_arrival [sta::db_to_sta_pin [$inst findITerm CLK]] slow]}]
  }
  return [expr {$sum / [llength $members] - $neighbours}]
}

proc size_group_cell {inst masters members neighbours} {
  set best_master [$inst getMaster]
  set best_miss [group_miss $members $neighbours]
  foreach master $masters {
    $inst swapMaster $master
    if {[driven_slew $inst] > 75.0} {
      continue
    }
    set miss [group_miss $members $neighbours]
    if {abs($miss) < abs($best_miss)} {
      set best_master $master
      set best_miss $miss
    }
  }
  $inst swapMaster $best_master
  return $best_miss
}

set arrivals [flop_arrivals slow]
set members [dict create]
dict for {inst arrival} $arrivals {
  set gate [clock_gate_of $inst]
  if {$gate ne ""} {
    dict lappend members $gate $inst
  }
}
set group_gate_masters [masters {ICGx1 ICGx2 ICGx3 ICGx4} {L R}]
set group_buffer_masters [masters {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12} {L R}]
foreach group [gated_groups $arrivals] {
  lassign $group gate count mean neighbours early
  if {$early <= 5.0} {
    continue
  }
  set group_members [dict get $members $gate]
  set miss [size_group_cell $gate $group_gate_masters $group_members $neighbours]
  set below {}
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend below [$term getInst]
    }
  }
  if {[llength $below] == 1 && [string match BUF* [[[lindex $below 0] getMaster] getName]]} {
    set miss [size_group_cell [lindex $below 0] $group_buffer_masters $group_members $neighbours]
  }
  puts [format "eco: clock group %s %.1f -> %.1f ps early with %s" [$gate getName] $early [expr {-$miss}] \
    [[$gate getMaster] getName]]
}

# =============================================================================
# Repair
# =============================================================================
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "eco: added   $name [[$inst getMaster] getName]"
    dict set changed $name $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    puts "eco: resized $name [lindex [dict get $before $name] 0] -> [[$inst getMaster] getName]"
    dict set changed $name $inst
  }
}
puts "eco: [dict size $changed] cells added or resized"

# =============================================================================
# Legalization of the changed cells
# =============================================================================

# Every other placed cell is locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [lindex [dict get $before [$inst getName]] 1]} {
    incr moved
  }
}
if {$moved} {
  error "eco: $moved locked cells moved in legalization"
}

# =============================================================================
# Reroute
# =============================================================================
set rerouted [signal_nets [dict values $changed]]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: reroute [$net getName]"
}
puts "eco: [llength $rerouted] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
if {[file size $eco_dir/route_drc.rpt] > 0} {
  error "eco: the router left violations, see $eco_dir/route_drc.rpt"
}

# =============================================================================
# Fill and supplies
# =============================================================================
filler_placement $filler_masters
check_placement
global_connect
source [file join [file dirname [info script]] check_supply.tcl]

# =============================================================================
# Results
# =============================================================================

# Database and DEF go out before extraction, which drops the router's patches.
write_db $eco_dir/6_final.odb
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $eco_dir/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $eco_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $eco_dir/6_final.spef

# =============================================================================
# Limits after the repair
# =============================================================================
foreach corner $corners {
  read_spef -corner $corner $eco_dir/6_final.spef
}
report_check_types -max_slew -max_capacitance -violators -digits 3
report_check_types -max_slew -max_capacitance -digits 3
