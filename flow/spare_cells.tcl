# -----------------------------------------------------------------------------
# spare_cells.tcl
# Spare cell groups on a grid over the core
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set db [ord::get_db]

# =============================================================================
# Group
# =============================================================================
set kinds {INV inverter NAND nand NOR nor AO22 mux BUF buffer SDF flop TIE tie}
set members {}
set group_width 0
foreach {name count} $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $name"
  }
  set kind ""
  foreach {prefix word} $kinds {
    if {[string match $prefix* $name]} {
      set kind $word
      break
    }
  }
  if {$kind eq ""} {
    error "spare_cells: $name is of no known kind"
  }
  lappend members $kind $master $count
  incr group_width [expr {$count * [$master getWidth]}]
}

# =============================================================================
# Free places
# =============================================================================

# The rows already stop at the SRAMs' halos and at the keep-out. The
# macros and the blockage are kept clear as well, in case a row runs on.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_free {left bottom right top blocked} {
  foreach box $blocked {
    lassign $box box_left box_bottom box_right box_top
    if {$right > $box_left && $left < $box_right && $top > $box_bottom && $bottom < $box_top} {
      return 0
    }
  }
  return 1
}

# =============================================================================
# Placement
# =============================================================================

# Each region of the grid gets one group in a single row, at the free place
# nearest the region's centre, on a step of ten sites. A region that the
# SRAMs cover leaves its group at the nearest free place outside it, which
# is a channel or the edge of a macro row.
proc nearest_place {cell_rows left bottom right top width step blocked} {
  set centre_x [expr {($left + $right) / 2}]
  set centre_y [expr {($bottom + $top) / 2}]
  set best {}
  set best_distance 0
  foreach cell_row $cell_rows {
    set box [$cell_row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} {
      continue
    }
    set origin_x [lindex [$cell_row getOrigin] 0]
    set first [expr {max($left, [$box xMin])}]
    set first [expr {$origin_x + (($first - $origin_x + $step - 1) / $step) * $step}]
    set last [expr {min($right, [$box xMax]) - $width}]
    for {set x $first} {$x <= $last} {incr x $step} {
      if {![is_free $x [$box yMin] [expr {$x + $width}] [$box yMax] $blocked]} {
        continue
      }
      set distance [expr {abs($x + $width / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x [$box yMin] [$cell_row getOrient]]
        set best_distance $distance
      }
    }
  }
  return $best
}

lassign $::env(SPARE_GRID) columns rows
set core [$block getCoreArea]
set region_width [expr {[$core dx] / $columns}]
set region_height [expr {[$core dy] / $rows}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set step [expr {10 * $site_width}]
set cell_rows [$block getRows]

# =============================================================================
# Gated clocks
# =============================================================================

# Each placed flop behind a clock gate, with its clock net. A spare flop
# joins the gated clock of the nearest such flop, so that it stays quiet
# while that unit idles and adds no sink to the trunk.
set gated_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      lassign [$inst getLocation] flop_x flop_y
      lappend gated_flops [list $flop_x $flop_y $net]
      break
    }
  }
}
if {![llength $gated_flops]} {
  error "spare_cells: no flop behind a clock gate"
}

proc nearest_gated_clock {gated_flops x y} {
  set best "NULL"
  set best_distance 0
  foreach flop $gated_flops {
    lassign $flop flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set groups 0
set moved 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {[$core xMin] + $column * $region_width}]
    set bottom [expr {[$core yMin] + $row * $region_height}]
    set right [expr {$left + $region_width}]
    set top [expr {$bottom + $region_height}]
    set best [nearest_place $cell_rows $left $bottom $right $top $group_width $step $blocked]
    if {$best eq ""} {
      set best [nearest_place $cell_rows [expr {$left - 3 * $region_width}] [expr {$bottom - 3 * $region_height}] \
        [expr {$right + 3 * $region_width}] [expr {$top + 3 * $region_height}] $group_width $step $blocked]
      incr moved
    }
    if {$best eq ""} {
      error "spare_cells: no free row near region $column $row"
    }
    lassign $best x y orient

    # Inputs go to the group's own tie cell. The flop takes a gated clock,
    # so that a change can use it without a new clock wire.
    set prefix "spare_${column}_${row}"
    set clock_net [nearest_gated_clock $gated_flops [expr {$x + $group_width / 2}] $y]
    set low_net [odb::dbNet_create $block "${prefix}_low"]
    foreach {kind master count} $members {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$index"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        foreach term [$inst getITerms] {
          set pin [[$term getMTerm] getName]
          if {$kind eq "tie" && [$term isOutputSignal]} {
            $term connect $low_net
          } elseif {$kind eq "flop" && $pin eq "CLK"} {
            $term connect $clock_net
          } elseif {[$term isInputSignal]} {
            $term connect $low_net
          }
        }

        # Repair would take out cells that drive nothing. A flop is left
        # free, because the tree builder stops on a clock sink it may not touch.
        if {$kind ne "flop"} {
          $inst setDoNotTouch 1
        }
      }
    }
    $low_net setDoNotTouch 1
    incr groups
  }
}
global_connect

puts [format "Spare cells: %d groups of %d cells on a %d x %d grid, %d of them beside their region's SRAMs" \
  $groups [tcl::mathop::+ {*}[lmap {kind master count} $members {set count}]] $columns $rows $moved]
