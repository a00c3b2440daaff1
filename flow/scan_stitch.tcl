# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains ordered by location
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# =============================================================================
# First placement
# =============================================================================

# The pins are fixed by the floorplan, so the flow skips this placement.
# It is run here only to give the flops places to order the chains by.
global_placement -skip_io -density [place_density_with_lb_addon]

# =============================================================================
# Flops and ports
# =============================================================================
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set chains 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName]]} {
    incr chains
  }
}
if {$chains == 0} {
  error "scan_stitch: the design has no scan_in ports"
}

set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]
if {$per_chain > $::env(SCAN_CHAINS_MAX_FLOPS)} {
  error "scan_stitch: [llength $flops] flops need $per_chain a chain on $chains chains"
}

# =============================================================================
# Chain ends
# =============================================================================

# The scan output is timed in functional mode against the port budget, so
# each chain ends on the flop nearest its scan_out pin.
proc pin_centre {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [pin_centre $block "scan_out\[$chain\]"] pin_x pin_y
  set best ""
  set best_distance 0
  foreach inst $flops {
    if {$inst in $tails} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lappend tails $best
}

# =============================================================================
# Order
# =============================================================================

# Flops are taken in bands of 20 rows, west to east and back, so each
# chain covers a compact stretch of the core.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {20 * $row_height}]
set keyed {}
foreach inst $flops {
  if {$inst in $tails} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set ordered {}
foreach entry [lsort -command {apply {{a b} {
    set by_row [expr {[lindex $a 0] - [lindex $b 0]}]
    expr {$by_row != 0 ? $by_row : [lindex $a 1] - [lindex $b 1]}
  }}} $keyed] {
  lappend ordered [lindex $entry 2]
}

# =============================================================================
# Stitch
# =============================================================================
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

set enable_net [port_net $block scan_en]
set start 0
set base [expr {[llength $flops] / $chains}]
set extra [expr {[llength $flops] % $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0) - 1}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  lappend members [lindex $tails $chain]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable_net
    set previous [output_net $block $inst]
  }
  incr start $length

  # The RTL ties each scan output low; the tie cell goes with its net.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  if {$tied ne "NULL"} {
    foreach pin [$tied getITerms] {
      set driver [$pin getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $bterm connect $previous
}

puts "Scan stitch: [llength $flops] flops on $chains chains of at most [expr {$base + ($extra > 0)}]"

# =============================================================================
# Scan enable tree
# =============================================================================

# Placement and repair leave scan_en alone because it is held by case
# analysis in func, so its tree is built here by location. Each buffer
# drives at most 24 loads, and the placement that follows moves it.
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_place [lrange $sorted $half end] $limit]]
}

set db [ord::get_db]
set loads {}
foreach pin [$enable_net getITerms] {
  if {[$pin isInputSignal]} {
    lassign [[$pin getInst] getLocation] x y
    lappend loads [list $x $y $pin]
  }
}

set level 0
set buffers 0
while {[llength $loads] > 1 || $level == 0} {
  set master [$db findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
  set next_loads {}
  set index 0
  foreach group [split_by_place $loads 24] {
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y pin
      $pin disconnect
      $pin connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    lappend next_loads [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set loads $next_loads
  incr level
}
[lindex $loads 0 2] connect $enable_net
global_connect

puts "Scan enable: $buffers buffers on $level levels"
