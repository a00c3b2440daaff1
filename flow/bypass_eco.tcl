# -----------------------------------------------------------------------------
# bypass_eco.tcl
# Filter bypass in metal with spare cells
# -----------------------------------------------------------------------------
set_thread_count $::env(THREADS)
set eco_dir $::env(ECO_DIR)
set corners {slow fast}
source [file join [file dirname [info script]] read_corners.tcl]

read_db $::env(STAGE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(STAGE_SPEF)
}

proc fail {message} {
  error "bypass_eco: $message"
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

# Every net whose pins change is kept, to be routed again.
set touched {}
proc wire_term {term net} {
  global touched
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $term disconnect
  }
  $term connect $net
  dict set touched [$net getName] $net
}

proc wire_pin {inst pin net} {
  wire_term [$inst findITerm $pin] $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {point} {
  return [format "(%.1f, %.1f)" [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]]
}

# Nets of a buffer and inverter tree below a root, each with its polarity
# against the root (0 the same, 1 inverted)
proc tree_nets {root} {
  set found [list $root 0]
  set frontier [list $root 0]
  while {[llength $frontier]} {
    set next {}
    foreach {net polarity} $frontier {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [pin_net $inst Y]
          lappend next $output $polarity
        } elseif {[string match INV* $master]} {
          set output [pin_net $inst Y]
          lappend next $output [expr {1 - $polarity}]
        }
      }
    }
    lappend found {*}$next
    set frontier $next
  }
  return $found
}

# The net of a tree with the given polarity whose driver lies nearest a point
proc nearest_tap {root polarity point} {
  set best "NULL"
  set best_distance 0
  foreach {net net_polarity} [tree_nets $root] {
    if {$net_polarity != $polarity} {
      continue
    }
    set here [centre [[driver_of $net] getInst]]
    set gap [distance $here $point]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    fail "no net of polarity $polarity below [$root getName]"
  }
  return $best
}

# =============================================================================
# Start database
# =============================================================================
set start_cells [llength [$block getInsts]]
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "bypass_eco: $start_cells start cells"

# The global router follows every connection changed from here on.
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
global_route -start_incremental

# =============================================================================
# Spare cells
# =============================================================================

# A spare is free while every input is on its group's tie net and its
# output drives nothing.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_([a-z]+)_(\d+)$} [$inst getName] -> column row kind index]} {
    continue
  }
  set low "spare_${column}_${row}_low"
  set free 1
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    set pin [[$term getMTerm] getName]
    if {$kind eq "tie" || ($kind eq "flop" && $pin eq "CLK")} {
      continue
    }
    if {[$term isInputSignal] && ($net eq "NULL" || [$net getName] ne $low)} {
      set free 0
    }
    if {[$term isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
  }
  if {!$free} {
    fail "spare [$inst getName] is not free"
  }
  dict lappend spares $kind $inst
}
foreach kind {flop inverter nand nor mux buffer} {
  if {![dict exists $spares $kind]} {
    fail "no spare of kind $kind"
  }
}
puts "bypass_eco: [llength [dict get $spares flop]] spare flops, all free"

set used {}
proc take {kind point role} {
  global spares used
  set best "NULL"
  set best_distance 0
  foreach inst [dict get $spares $kind] {
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    set gap [distance [centre $inst] $point]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    fail "no free spare $kind for $role"
  }

  # The used spare leaves its tie. Both are held from repair, and are
  # released only for this edit.
  regexp {^(spare_\d+_\d+)_} [$best getName] -> group
  set low [[ord::get_db_block] findNet "${group}_low"]
  set held [$best isDoNotTouch]
  global touched
  dict set touched [$low getName] $low
  $low setDoNotTouch 0
  $best setDoNotTouch 0
  foreach term [$best getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "CLK"} {
      $term disconnect
    }
  }
  $low setDoNotTouch 1
  dict set used [$best getName] [list $best $role $held]
  puts "bypass_eco: [$best getName] [um [centre $best]] as $role"
  return $best
}

# =============================================================================
# Bypass register
# =============================================================================

# The active set loads on u_cg_active_stripe, open at active_load or reset.
# The register is a spare flop on the decoder's state clock, which opens in
# the WAIT state where active_load rises and at reset, so a spare mux holds
# the bit on the state clock's other edges and no clock wire changes.
set active_gate [inst_of "u_packet_decoder.u_cg_active_stripe.u_icg"]
set state_gate [inst_of "u_packet_decoder.u_cg_state.u_icg"]
set reference_flop [inst_of "u_packet_decoder.reference_enable\$_SDFF_PP0_"]
set active_point [centre $reference_flop]

set state_clocks {}
foreach {net polarity} [tree_nets [pin_net $state_gate GCLK]] {
  if {$polarity != 0} {
    fail "inverter on the state clock [$net getName]"
  }
  dict set state_clocks [$net getName] 1
}
set best "NULL"
foreach inst [dict get $spares flop] {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![dict exists $state_clocks [$clock getName]]} {
    continue
  }
  if {$best eq "NULL" || [distance [centre $inst] $active_point] < [distance [centre $best] $active_point]} {
    set best $inst
  }
}
if {$best eq "NULL"} {
  fail "no spare flop on the decoder's state clock"
}
set flop [take flop [centre $best] "filter_bypass register"]
set flop_point [centre $flop]

# Sources, each tapped where its tree passes nearest the register
set enable_net [pin_net $active_gate ENA]
set head_flop [inst_of "u_cur_buffer.out_data\[15\]\$_DFF_P_"]
set head_bit_n [nearest_tap [pin_net $head_flop QN] 0 $flop_point]
set reset_flop [inst_of "reset_copy\[2\]\$_DFF_P_"]
set reset_n [nearest_tap [pin_net $reset_flop QN] 0 $flop_point]

# D = enable ? (head_data[15] & ~reset) : bit, with the bit on QN inverted
set bit_n [odb::dbNet_create $block "eco_filter_bypass_n"]
set bit [odb::dbNet_create $block "eco_filter_bypass"]
set enable_n [odb::dbNet_create $block "eco_filter_bypass_load_n"]
set reset_p [odb::dbNet_create $block "eco_filter_bypass_reset"]
set loaded [odb::dbNet_create $block "eco_filter_bypass_loaded"]
set next [odb::dbNet_create $block "eco_filter_bypass_next"]

wire_pin $flop QN $bit_n
set hold_inverter [take inverter $flop_point "filter_bypass hold"]
wire_pin $hold_inverter A $bit_n
wire_pin $hold_inverter Y $bit

set load_inverter [take inverter $flop_point "filter_bypass load enable"]
wire_pin $load_inverter A $enable_net
wire_pin $load_inverter Y $enable_n

set reset_inverter [take inverter $flop_point "filter_bypass reset"]
wire_pin $reset_inverter A $reset_n
wire_pin $reset_inverter Y $reset_p

set reset_gate [take nor $flop_point "filter_bypass reset gate"]
wire_pin $reset_gate A $head_bit_n
wire_pin $reset_gate B $reset_p
wire_pin $reset_gate Y $loaded

set hold_mux [take mux $flop_point "filter_bypass load and hold"]
wire_pin $hold_mux A1 $enable_net
wire_pin $hold_mux A2 $loaded
wire_pin $hold_mux B1 $enable_n
wire_pin $hold_mux B2 $bit
wire_pin $hold_mux Y $next
wire_pin $flop D $next

# =============================================================================
# Scan
# =============================================================================

# The register joins the chain hop between two flops on its own clock leaf,
# nearest to it, so that the shift hold matches the hops around it and no
# chain changes its last register.
set leaf [[$flop findITerm CLK] getNet]
set best {}
set best_distance 0
foreach term [$leaf getITerms] {
  set after [$term getInst]
  if {$after eq $flop || [$after findITerm SI] eq "NULL"} {
    continue
  }
  set shift_net [[$after findITerm SI] getNet]
  if {$shift_net eq "NULL"} {
    continue
  }
  set before [[driver_of $shift_net] getInst]
  set before_clock [$before findITerm CLK]
  if {$before_clock eq "NULL" || [$before_clock getNet] eq "NULL" || [[$before_clock getNet] getName] ne [$leaf getName]} {
    continue
  }
  set gap [expr {[distance [centre $before] $flop_point] + [distance [centre $after] $flop_point]}]
  if {$best eq "" || $gap < $best_distance} {
    set best [list $before $after]
    set best_distance $gap
  }
}
if {$best eq ""} {
  fail "no chain hop on the register's clock leaf [$leaf getName]"
}
lassign $best chain_before chain_after
set shift_in [pin_net $chain_before QN]
set scan_enable [pin_net $chain_after SE]
wire_pin $chain_after SI $bit_n
wire_pin $flop SI $shift_in
wire_pin $flop SE $scan_enable
puts "bypass_eco: chain [$chain_before getName] -> [$flop getName] -> [$chain_after getName]"

# =============================================================================
# dp_quad select
# =============================================================================

# Every gate that reads the reference enable, through its buffers and
# inverters, and feeds only dp_quad registers takes the new select instead:
# the reference enable AND NOT the bit, or its complement.
proc register_reach {inst depth} {
  set registers {}
  set frontier [list $inst]
  set seen {}
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach gate $frontier {
      if {[dict exists $seen [$gate getName]]} {
        continue
      }
      dict set seen [$gate getName] 1
      foreach term [$gate getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
          continue
        }
        foreach load [[$term getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[regexp {^(SDF|DFF|ICG)} [[$load_inst getMaster] getName]]} {
            dict set registers "[$load_inst getName]/[[$load getMTerm] getName]" 1
          } else {
            lappend next $load_inst
          }
        }
      }
    }
    set frontier $next
  }
  # A cone left open past the depth is marked, so that it never counts as
  # feeding dp_quad alone.
  if {[llength $frontier]} {
    dict set registers "open cone" 1
  }
  return [dict keys $registers]
}

set select_pins {0 {} 1 {}}
set reference_taps {}
foreach {net polarity} [tree_nets [pin_net $reference_flop QN]] {
  # QN is the complement of the reference enable.
  set polarity [expr {1 - $polarity}]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set gate [$term getInst]
    set master [[$gate getMaster] getName]
    if {[regexp {^(BUF|INV|SDF|DFF|ICG)} $master]} {
      continue
    }
    set reach [register_reach $gate 10]
    set quad [llength [lsearch -all -regexp $reach {^u_blender\.dp_quad\\?\[[0-9]+\\?\]\$_DFF_P_/D$}]]
    if {$quad == 0} {
      continue
    }
    if {$quad != [llength $reach]} {
      fail "[$gate getName] feeds dp_quad and other registers: $reach"
    }
    dict lappend select_pins $polarity $term
    if {$polarity == 0} {
      dict incr reference_taps [$net getName]
    }
  }
}
set true_pins [dict get $select_pins 0]
set complement_pins [dict get $select_pins 1]
puts "bypass_eco: [llength $true_pins] dp_quad select pins read the reference enable,\
  [llength $complement_pins] its complement"
if {[llength $true_pins] + [llength $complement_pins] < 48} {
  fail "fewer select pins than dp_quad bits"
}

# The gate sits in the spare group nearest the select pins' centre.
set x 0
set y 0
foreach term [concat $true_pins $complement_pins] {
  lassign [centre [$term getInst]] pin_x pin_y
  incr x $pin_x
  incr y $pin_y
}
set count [expr {[llength $true_pins] + [llength $complement_pins]}]
set select_point [list [expr {$x / $count}] [expr {$y / $count}]]

# The reference enable comes from the tree net that fed most select pins.
set reference_tap ""
foreach {name pins} $reference_taps {
  if {$reference_tap eq "" || $pins > [dict get $reference_taps $reference_tap]} {
    set reference_tap $name
  }
}
set reference_net [$block findNet $reference_tap]

# The bit crosses the block from the decoder, through a repeater halfway.
set repeated [odb::dbNet_create $block "eco_filter_bypass_n_repeated"]
set halfway [list [expr {([lindex $flop_point 0] + [lindex $select_point 0]) / 2}] \
                  [expr {([lindex $flop_point 1] + [lindex $select_point 1]) / 2}]]
set repeater [take buffer $halfway "filter_bypass repeater"]
wire_pin $repeater A $bit_n
wire_pin $repeater Y $repeated

set select_n [odb::dbNet_create $block "eco_quad_select_n"]
set select [odb::dbNet_create $block "eco_quad_select"]
set select_gate [take nand $select_point "dp_quad select"]
wire_pin $select_gate A $reference_net
wire_pin $select_gate B $repeated
wire_pin $select_gate Y $select_n

set select_inverter [take inverter $select_point "dp_quad select true"]
wire_pin $select_inverter A $select_n
wire_pin $select_inverter Y $select

foreach term $true_pins {
  wire_term $term $select
}

# The complement's loads split at the median x between two buffers.
set ordered [lsort -integer -index 0 [lmap term $complement_pins {list [lindex [centre [$term getInst]] 0] $term}]]
set half [expr {[llength $ordered] / 2}]
foreach side {left right} part [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {
  set x 0
  set y 0
  foreach item $part {
    lassign [centre [[lindex $item 1] getInst]] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set point [list [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]]
  set buffer [take buffer $point "dp_quad select complement, $side half"]
  set branch [odb::dbNet_create $block "eco_quad_select_n_$side"]
  wire_pin $buffer A $select_n
  wire_pin $buffer Y $branch
  foreach item $part {
    set term [lindex $item 1]
    wire_term $term $branch
  }
}

foreach {name entry} $used {
  [lindex $entry 0] setDoNotTouch [lindex $entry 2]
}

# =============================================================================
# Check of the edit
# =============================================================================
if {[llength [$block getInsts]] != $start_cells} {
  fail "cells added or removed"
}
foreach inst [$block getInsts] {
  lassign [dict get $start_masters [$inst getName]] master location orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    fail "[$inst getName] changed master, place or orientation"
  }
}
foreach {name entry} $used {
  lassign $entry inst role
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      fail "$name/[[$term getMTerm] getName] is open"
    }
    if {[string match spare_*_low [$net getName]]} {
      fail "$name/[[$term getMTerm] getName] is still tied"
    }
  }
}

set list_file [open $eco_dir/used_spares.txt w]
puts $list_file "# Spare cells used by the filter bypass ECO: instance, cell, role"
foreach {name entry} $used {
  lassign $entry inst role
  puts $list_file "$name [[$inst getMaster] getName] $role"
}
close $list_file
puts "bypass_eco: [dict size $used] spare cells used"

# =============================================================================
# Incremental route
# =============================================================================
set rerouted_file [open $eco_dir/rerouted_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $rerouted_file $name
}
close $rerouted_file
puts "bypass_eco: [dict size $touched] nets rerouted"

# The router moves neighbours to make way, dont_touch or not. Every other
# signal net is held as special wiring of exactly its shapes while the
# changed nets are routed; the finish step puts the held nets back from
# release 2.0's DEF, where they are regular nets as before.
set held 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set segments {}
  set vias {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        fail "[$net getName] holds a via that is not the technology's"
      }
      lappend vias [list $via {*}[$shape getViaXY]]
    } else {
      lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  set special [odb::dbSWire_create $net ROUTED]
  foreach segment $segments {
    odb::dbSBox_create $special {*}$segment NONE
  }
  foreach via $vias {
    odb::dbSBox_create $special {*}$via NONE
  }
  incr held
}
puts "bypass_eco: $held nets held"

global_route -end_incremental
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
if {[file size $eco_dir/route_drc.rpt] > 0} {
  fail "the router left violations, see $eco_dir/route_drc.rpt"
}

# The keep-out's routing obstructions are not in the DEF, so they are kept
# for the finish step, which reads the block back from the DEF.
set obstruction_file [open $eco_dir/obstructions.txt w]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $obstruction_file "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $obstruction_file

source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $eco_dir/routed_held.def
