# -----------------------------------------------------------------------------
# stripe_number_eco.tcl
# Stripe number in the STATS header, on the routed block
# -----------------------------------------------------------------------------
set_thread_count $::env(THREADS)
set eco_dir $::env(ECO_DIR)
set corners {slow fast}
source [file join [file dirname [info script]] read_corners.tcl]

read_db $::env(STAGE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(STAGE_SPEF)
}

proc fail {message} {
  error "stripe_eco: $message"
}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$term getNet]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  fail "[$net getName] has no driving cell"
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    fail "no cell $name"
  }
  return $found
}

# =============================================================================
# Start cells
# =============================================================================
set filler_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict set filler_masters [[$inst getMaster] getName] 1
  }
}
set filler_masters [dict keys $filler_masters]
remove_fillers

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "stripe_eco: [dict size $start] start cells, fill removed"

source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
global_route -start_incremental

# =============================================================================
# Header bits at the STATS buffer
# =============================================================================

# Bits [31:16] of a buffer entry load ~readout_start & read_data[47:32]. The
# gate that forms each bit stays, and the stripe number is ORed in behind it.
set entries 4
set header_gates {}
set start_copies {}
for {set bit 16} {$bit < 32} {incr bit} {
  set data_net ""
  for {set entry 0} {$entry < $entries} {incr entry} {
    set flop [inst_of "u_tile_stats.g_entry\[$entry\].entry\[$bit\]\$_DFF_P_"]
    set net [pin_net $flop D]
    if {$data_net ne "" && $net ne $data_net} {
      fail "entries load bit $bit from different nets"
    }
    set data_net $net
  }
  set gate [[driver_of $data_net] getInst]
  if {![string match NOR2x* [[$gate getMaster] getName]]} {
    fail "bit $bit is formed by [[$gate getMaster] getName], not a NOR2"
  }
  set word_net [pin_net [inst_of "u_tile_stats.tile_mem.read_data\[[expr {$bit + 16}]\]\$_DFF_P_"] QN]
  set other ""
  foreach pin {A B} {
    set net [pin_net $gate $pin]
    if {$net ne $word_net} {
      set other $net
    }
  }
  if {$other eq "" || $other eq $word_net} {
    fail "bit $bit gate [$gate getName] does not read read_data\[[expr {$bit + 16}]\]"
  }
  set root $other
  set root_gate [[driver_of $root] getInst]
  while {[string match BUFx* [[$root_gate getMaster] getName]]} {
    set root [pin_net $root_gate A]
    set root_gate [[driver_of $root] getInst]
  }
  if {[info exists start_root] && $root ne $start_root} {
    fail "bit $bit is gated by [$root getName], not [$start_root getName]"
  }
  set start_root $root
  dict incr start_copies [$other getName]
  lappend header_gates $bit $gate $data_net
}

# readout_start reaches the gates through buffers. The new logic takes the
# copy that most of the gates read.
set readout_start [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $start_copies] 0]]
puts "stripe_eco: header bits 16 to 31 gated by [$readout_start getName] (of $start_copies)"

# Clock, scan enable and reset at the buffer's own gates
set clock_nets {}
foreach entry {0 1 2 3} {
  set gate [inst_of "u_tile_stats.g_entry\[$entry\].u_cg_entry.u_icg"]
  dict incr clock_nets [[pin_net $gate CLK] getName]
  set scan_enable [pin_net $gate SE]
}
set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_nets] 0]]
puts "stripe_eco: clock from [$clock_net getName], scan enable [$scan_enable getName]"

# The reset register's complement is buffered across the block. The new
# loads take the copy nearest the buffer entries.
proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set entry_flops {}
foreach {bit gate data_net} $header_gates {
  for {set entry 0} {$entry < $entries} {incr entry} {
    lappend entry_flops [inst_of "u_tile_stats.g_entry\[$entry\].entry\[$bit\]\$_DFF_P_"]
  }
}
lassign [centre $entry_flops] entry_x entry_y

set reset_low ""
set best_distance 0
set pending [list [pin_net [inst_of "reset\$_DFF_P_"] QN] 0]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {!$inverted} {
    lassign [[[driver_of $net] getInst] getLocation] x y
    set distance [expr {abs($x - $entry_x) + abs($y - $entry_y)}]
    if {$reset_low eq "" || $distance < $best_distance} {
      set reset_low $net
      set best_distance $distance
    }
  }
  foreach term [$net getITerms] {
    set cell [[[$term getInst] getMaster] getName]
    if {[$term isInputSignal] && [regexp {^(BUF|INV)x} $cell -> kind]} {
      set output [[$term getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
      }
    }
  }
}
puts "stripe_eco: reset complement from [$reset_low getName], [expr {$best_distance / 1000.0}] um from the buffer"

# =============================================================================
# New cells
# =============================================================================
set added {}
proc add_cell {name master_name} {
  global added block
  if {[$block findInst $name] ne "NULL"} {
    fail "$name exists already"
  }
  set inst [odb::dbInst_create $block [master $master_name] $name]
  lappend added $inst
  return $inst
}

proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    fail "net $name exists already"
  }
  return $net
}

proc connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    fail "[[$inst getMaster] getName] has no pin $pin"
  }
  $term connect $net
}

# Drive for the new loads of readout_start and the reset
set start_buffer [add_cell stripe_eco_start_buf BUFx4_ASAP7_75t_R]
set start_net [add_net stripe_start]
connect $start_buffer A $readout_start
connect $start_buffer Y $start_net

set reset_buffer [add_cell stripe_eco_reset_buf BUFx2_ASAP7_75t_R]
set reset_copy [add_net stripe_reset_n]
connect $reset_buffer A $reset_low
connect $reset_buffer Y $reset_copy
set reset_low $reset_copy

set reset_inverter [add_cell stripe_eco_reset_inv INVx1_ASAP7_75t_R]
set reset_high [add_net stripe_reset]
connect $reset_inverter A $reset_low
connect $reset_inverter Y $reset_high

# Clock gate, open on the header or the reset
set enable_gate [add_cell stripe_eco_enable OR2x2_ASAP7_75t_R]
set enable_net [add_net stripe_enable]
connect $enable_gate A $start_net
connect $enable_gate B $reset_high
connect $enable_gate Y $enable_net

set clock_gate [add_cell "u_tile_stats.u_cg_stripe_number.u_icg" ICGx2_ASAP7_75t_R]
set gated_clock [add_net stripe_clk]
connect $clock_gate CLK $clock_net
connect $clock_gate ENA $enable_net
connect $clock_gate SE $scan_enable
connect $clock_gate GCLK $gated_clock

# Registers, named as synthesis names them
set flops {}
set count_low {}
set count {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [add_cell "u_tile_stats.stripe_number\\\[$bit\\\]\$_SDFF_PP0_" SDFHx1_ASAP7_75t_R]
  set low [add_net "stripe_count_n_$bit"]
  connect $flop CLK $gated_clock
  connect $flop SE $scan_enable
  connect $flop QN $low
  lappend flops $flop
  lappend count_low $low

  set inverter [add_cell "stripe_eco_count_inv_$bit" INVx1_ASAP7_75t_R]
  set high [add_net "stripe_count_$bit"]
  connect $inverter A $low
  connect $inverter Y $high
  lappend count $high
}

# Incrementer: carry[i] is the AND of count[0] to count[i-1], and the next
# value count[i] ^ carry[i]. Bit 0 takes its own complement.
set carry [lindex $count 0]
for {set bit 0} {$bit < 16} {incr bit} {
  if {$bit == 0} {
    set next [lindex $count_low 0]
  } else {
    if {$bit > 1} {
      set carry_gate [add_cell "stripe_eco_carry_$bit" AND2x2_ASAP7_75t_R]
      set carry_net [add_net "stripe_carry_$bit"]
      connect $carry_gate A $carry
      connect $carry_gate B [lindex $count [expr {$bit - 1}]]
      connect $carry_gate Y $carry_net
      set carry $carry_net
    }
    set sum_gate [add_cell "stripe_eco_sum_$bit" XOR2x1_ASAP7_75t_R]
    set next [add_net "stripe_sum_$bit"]
    connect $sum_gate A [lindex $count $bit]
    connect $sum_gate B $carry
    connect $sum_gate Y $next
  }
  set clear_gate [add_cell "stripe_eco_clear_$bit" AND2x2_ASAP7_75t_R]
  set load [add_net "stripe_next_$bit"]
  connect $clear_gate A $reset_low
  connect $clear_gate B $next
  connect $clear_gate Y $load
  connect [lindex $flops $bit] D $load
}

# Header: the released gate's output ORed with readout_start & count, in
# front of the four entries' data pins
foreach {bit gate data_net} $header_gates {
  set number_bit [expr {$bit - 16}]
  set header_gate [add_cell "stripe_eco_header_$bit" AO21x1_ASAP7_75t_R]
  set header_net [add_net "stripe_header_$bit"]
  connect $header_gate A1 $start_net
  connect $header_gate A2 [lindex $count $number_bit]
  connect $header_gate B $data_net
  connect $header_gate Y $header_net
  for {set entry 0} {$entry < $entries} {incr entry} {
    set term [[inst_of "u_tile_stats.g_entry\[$entry\].entry\[$bit\]\$_DFF_P_"] findITerm D]
    $term disconnect
    $term connect $header_net
  }
}
puts "stripe_eco: [llength $added] cells added"

# =============================================================================
# Scan
# =============================================================================

# The new flops go into the chain that passes nearest the buffer, between
# two of its flops, so that no chain changes its last register.
set best ""
set best_distance 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $flops} {
    continue
  }
  set successors {}
  foreach term [[pin_net $inst QN] getITerms] {
    if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI"} {
      lappend successors $term
    }
  }
  if {[llength $successors] != 1} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[[lindex $successors 0] getInst] getLocation] next_x next_y
  set distance [expr {abs($x - $entry_x) + abs($y - $entry_y) + abs($next_x - $entry_x) + abs($next_y - $entry_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $inst
    set best_term [lindex $successors 0]
    set best_distance $distance
  }
}
if {$best eq ""} {
  fail "no scan flop with a successor"
}
set successor [$best_term getInst]
puts "stripe_eco: scan stitched between [$best getName] and [$successor getName]"

set scan_net [pin_net $best QN]
foreach flop $flops {
  connect $flop SI $scan_net
  set scan_net [pin_net $flop QN]
}
$best_term disconnect
$best_term connect $scan_net

# =============================================================================
# Placement
# =============================================================================

# Each new cell starts at the centre of the placed cells it connects to,
# which puts the logic beside the buffer; start cells are locked while the
# new ones are legalized.
set unplaced $added
while {[llength $unplaced]} {
  set remaining {}
  foreach inst $unplaced {
    set neighbours {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE" && [$net getITermCount] < 40} {
          lappend neighbours $other_inst
        }
      }
    }
    if {[llength $neighbours]} {
      lassign [centre $neighbours] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    } else {
      lappend remaining $inst
    }
  }
  if {[llength $remaining] == [llength $unplaced]} {
    foreach inst $remaining {
      $inst setLocation $entry_x $entry_y
      $inst setPlacementStatus PLACED
    }
    break
  }
  set unplaced $remaining
}

proc lock_start {status} {
  global start block
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      $inst setPlacementStatus $status
    }
  }
}

proc legalize {} {
  lock_start LOCKED
  detailed_placement
  lock_start PLACED
}

proc check_start {} {
  global start block
  set moved 0
  set changed 0
  dict for {name record} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "start cell $name removed"
    }
    if {[$inst getLocation] ne [lindex $record 1]} {
      incr moved
    }
    set width_before [[master [lindex $record 0]] getWidth]
    if {[[$inst getMaster] getWidth] != $width_before} {
      incr changed
    }
  }
  if {$moved || $changed} {
    fail "$moved start cells moved, $changed changed their footprint"
  }
}

legalize
check_start
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "stripe_eco: placed %-40s %-22s at %7.3f %7.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# =============================================================================
# Incremental route
# =============================================================================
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

# Nets of the start design keep their wires unless a new cell joins them.
proc reroute {insts drc_report} {
  set nets [signal_nets $insts]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  if {[file size $drc_report] > 0} {
    fail "the router left violations, see $drc_report"
  }
  return [llength $nets]
}

global_connect
set rerouted [reroute $added $eco_dir/route_drc.rpt]
puts "stripe_eco: $rerouted nets rerouted"

# =============================================================================
# Timing on the extracted block
# =============================================================================
define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc report_both_modes {label} {
  foreach {mode sdc} [list func $::env(STAGE_SDC) shift $::env(SHIFT_SDC)] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts "stripe_eco: $label $mode"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
  read_sdc $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
}

extract $eco_dir/routed.spef
report_both_modes routed

# =============================================================================
# Hold repair
# =============================================================================

# Start cells keep their masters and start nets their buffers, so repair
# can only add buffers on the new nets, with the flow's margin. Repair of the
# whole block pads 4,300 start endpoints with 2,700 buffers, far over the
# ECO's 300 cells, for hold that release 1.1 already met. Shift is repaired
# after the functional mode, on its own constraints.
set new_nets {}
foreach net [signal_nets $added] {
  dict set new_nets [$net getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {(![dict exists $new_nets [$net getName]] || [$net getSigType] eq "CLOCK") && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}

global_route -start_incremental
foreach sdc [list $::env(STAGE_SDC) $::env(SHIFT_SDC)] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
}
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend repair_cells $inst
    lappend added $inst
  }
}
puts "stripe_eco: [llength $repair_cells] hold buffers"
foreach object $held {
  $object setDoNotTouch 0
}

if {[llength $repair_cells]} {
  legalize
  check_start
  set rerouted_again [reroute $repair_cells $eco_dir/repair_drc.rpt]
  puts "stripe_eco: $rerouted_again nets rerouted after hold repair"
  extract $eco_dir/repaired.spef
  report_both_modes repaired
} else {
  global_route -end_incremental
}

# =============================================================================
# Fill and supplies
# =============================================================================
filler_placement $filler_masters
check_placement
global_connect
source [file join [file dirname [info script]] check_supply.tcl]

set cells_added 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![[$inst getMaster] isFiller]} {
    incr cells_added
  }
}
puts "stripe_eco: $cells_added cells added, [llength $repair_cells] of them hold buffers"

set added_list [open $eco_dir/added_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![[$inst getMaster] isFiller]} {
    puts $added_list [$inst getName]
  }
}
close $added_list

# =============================================================================
# Results
# =============================================================================
write_db $eco_dir/6_final.odb
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $eco_dir/6_final.def

set physical_only {}
foreach lib [$db getLibs] {
  foreach lib_master [$lib getMasters] {
    if {![$lib_master isBlock] && [get_lib_cells -quiet */[$lib_master getName]] eq ""} {
      lappend physical_only [$lib_master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $eco_dir/6_final.v

extract $eco_dir/6_final.spef
report_both_modes final
report_check_types -max_slew -max_capacitance -violators -digits 3
