# -----------------------------------------------------------------------------
# check_spares.tcl
# Spare cell groups, their ties and their spread
# -----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set db [ord::get_db]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS spares: $text"
  } else {
    puts "FAIL spares: $text"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# =============================================================================
# Settings
# =============================================================================
set channel [open $::env(CHECK_CONFIG)]
set config [read $channel]
close $channel
proc setting {config name} {
  if {![regexp -line "^\\s*export\\s+$name\\s*=\\s*(.*?)\\s*$" $config -> value]} {
    error "check_spares: no $name in the settings"
  }
  return $value
}
set spare_cells [setting $config SPARE_CELLS]
lassign [setting $config SPARE_GRID] columns rows
set halo_x [ord::microns_to_dbu [setting $config MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [setting $config MACRO_ROWS_HALO_Y]]

# Share of the other cells' area that the spares may take
set share_min 0.5
set share_max 2.0

# =============================================================================
# Groups
# =============================================================================
set kinds {INV inverter NAND nand NOR nor AO22 mux BUF buffer SDF flop TIE tie}
set expected [dict create]
set group_width 0
foreach {name count} $spare_cells {
  foreach {prefix word} $kinds {
    if {[string match $prefix* $name]} {
      dict set expected $word [list $name $count]
    }
  }
  incr group_width [expr {$count * [[$db findMaster $name] getWidth]}]
}

set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set groups [dict create]
set counts [dict create]
set spare_area 0.0
set other_area 0.0
set misnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![regexp {^spare_(\d+)_(\d+)_([a-z]+)_(\d+)$} [$inst getName] -> column row kind index]} {
    if {![$master isBlock] && [$master getType] ni $physical_types && ![string match TAPCELL* [$master getName]]} {
      set other_area [expr {$other_area + $area}]
    }
    continue
  }
  if {![dict exists $expected $kind] || [lindex [dict get $expected $kind] 0] ne [$master getName]} {
    lappend misnamed [$inst getName]
    continue
  }
  dict lappend groups "$column $row" $inst
  dict incr counts $kind
  set spare_area [expr {$spare_area + $area}]
}

puts [format "%-10s %-22s %8s %8s" kind master cells expected]
set short_kinds {}
dict for {kind entry} $expected {
  lassign $entry name count
  set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  puts [format "%-10s %-22s %8d %8d" $kind $name $found [expr {$count * $columns * $rows}]]
  if {$found != $count * $columns * $rows} {
    lappend short_kinds $kind
  }
}
result [expr {[dict size $groups] == $columns * $rows && [llength $short_kinds] == 0 && [llength $misnamed] == 0}] \
  "[dict size $groups] of [expr {$columns * $rows}] groups, kinds short: {$short_kinds}, unknown: {[lrange $misnamed 0 3]}"

# =============================================================================
# Used spares
# =============================================================================

# The ECO's list of spares put to use, one "instance master role" a line.
# A used cell is checked off its tie instead of on it, and is left out of
# the listing of the spares that remain.
set used [dict create]
set used_list [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : ""}]
if {$used_list ne ""} {
  set channel [open $used_list]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string match #* [lindex $words 0]]} {
      continue
    }
    if {[llength $words] < 3} {
      error "check_spares: $used_list line $number is not understood: $line"
    }
    if {[dict exists $used [lindex $words 0]]} {
      error "check_spares: $used_list line $number lists [lindex $words 0] a second time"
    }
    dict set used [lindex $words 0] [lindex $words 1]
  }
  close $channel
  if {![dict size $used]} {
    error "check_spares: $used_list lists no used spare cells"
  }

  set unknown {}
  dict for {name master} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_\d+_\d+_[a-z]+_\d+$} $name] || [string match *_tie_* $name] ||
        [[$inst getMaster] getName] ne $master} {
      lappend unknown $name
    }
  }
  result [expr {[llength $unknown] == 0}] \
    "[llength $unknown] of [dict size $used] listed cells not a spare gate or flop of the listed master [lrange $unknown 0 3]"
}

set share [expr {$other_area > 0 ? 100.0 * $spare_area / $other_area : 0.0}]
result [expr {$share >= $share_min && $share <= $share_max}] \
  [format "%.1f um2, %.2f%% of the other cells' %.0f um2" $spare_area $share $other_area]

# =============================================================================
# Ties
# =============================================================================

# Every input is on the group's own tie net, but the flop's clock, which
# must reach the clock port through one clock gate and the tree's buffers.
# A cell whose output drives a load is in use, which a later change may do.
proc gated_from_port {net} {
  set gates 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return [expr {$gates == 1}]
      }
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

set untied {}
set unclocked {}
set in_use {}

# Tie nets of every group
set tie_nets [dict create]
dict for {place insts} $groups {
  foreach inst $insts {
    if {[string match *_tie_* [$inst getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          dict set tie_nets [[$term getNet] getName] 1
        }
      }
    }
  }
}
set still_tied {}
set unloaded {}
set unlisted {}
dict for {place insts} $groups {
  set low "NULL"
  foreach inst $insts {
    if {[string match *_tie_* [$inst getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set low [$term getNet]
        }
      }
    }
  }
  foreach inst $insts {
    set is_used [dict exists $used [$inst getName]]
    foreach term [$inst getITerms] {
      set pin "[$inst getName]/[[$term getMTerm] getName]"
      if {[$term isOutputSignal] && ![string match *_tie_* [$inst getName]]} {
        set loaded [expr {[$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1}]
        if {$loaded} {
          lappend in_use $pin
        }
        if {$is_used && !$loaded} {
          lappend unloaded $pin
        } elseif {$loaded && !$is_used} {
          lappend unlisted $pin
        }
      } elseif {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} {
        if {![gated_from_port [$term getNet]]} {
          lappend unclocked $pin
        }
      } elseif {[$term isInputSignal] && $is_used} {
        if {[$term getNet] eq "NULL" || [dict exists $tie_nets [[$term getNet] getName]]} {
          lappend still_tied $pin
        }
      } elseif {[$term isInputSignal]} {
        if {$low eq "NULL" || [$term getNet] ne $low} {
          lappend untied $pin
        }
      }
    }
  }
}
result [expr {[llength $untied] == 0}] "[llength $untied] inputs not on their group's tie cell [lrange $untied 0 3]"
result [expr {[llength $unclocked] == 0}] "[llength $unclocked] flops not clocked from clk through one gate [lrange $unclocked 0 3]"
puts "spares in use: [llength $in_use] outputs drive a load [lrange $in_use 0 3]"
if {$used_list ne ""} {
  result [expr {[llength $still_tied] == 0}] \
    "[llength $still_tied] inputs of used cells on a tie net or open [lrange $still_tied 0 3]"
  result [expr {[llength $unloaded] == 0}] "[llength $unloaded] outputs of used cells drive no load [lrange $unloaded 0 3]"
  result [expr {[llength $unlisted] == 0}] \
    "[llength $unlisted] outputs of spares not listed as used drive a load [lrange $unlisted 0 3]"
}

# =============================================================================
# Spread
# =============================================================================

# A region has room when one of its rows holds a whole group clear of the
# SRAMs' halos and the keep-out, as the insertion needs.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc has_room {block left bottom right top width blocked} {
  foreach cell_row [$block getRows] {
    set box [$cell_row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} {
      continue
    }
    set free [list [list [expr {max($left, [$box xMin])}] [expr {min($right, [$box xMax])}]]]
    foreach blocking $blocked {
      lassign $blocking box_left box_bottom box_right box_top
      if {$box_top <= [$box yMin] || $box_bottom >= [$box yMax]} {
        continue
      }
      set pieces {}
      foreach piece $free {
        lassign $piece start end
        if {$box_left > $start} {
          lappend pieces [list $start [expr {min($end, $box_left)}]]
        }
        if {$box_right < $end} {
          lappend pieces [list [expr {max($start, $box_right)}] $end]
        }
      }
      set free $pieces
    }
    foreach piece $free {
      if {[lindex $piece 1] - [lindex $piece 0] >= $width} {
        return 1
      }
    }
  }
  return 0
}

set core [$block getCoreArea]
set region_width [expr {[$core dx] / $columns}]
set region_height [expr {[$core dy] / $rows}]
set per_region [dict create]
dict for {place insts} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set column [expr {min($columns - 1, max(0, ($sum_x / [llength $insts] - [$core xMin]) / $region_width))}]
  set row [expr {min($rows - 1, max(0, ($sum_y / [llength $insts] - [$core yMin]) / $region_height))}]
  dict incr per_region "$column $row"
}

puts "groups by region, north row first (- has no room for a group):"
set empty {}
set crowded {}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "  %2d |" $row]
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {[$core xMin] + $column * $region_width}]
    set bottom [expr {[$core yMin] + $row * $region_height}]
    set room [has_room $block $left $bottom [expr {$left + $region_width}] [expr {$bottom + $region_height}] \
      $group_width $blocked]
    set count [expr {[dict exists $per_region "$column $row"] ? [dict get $per_region "$column $row"] : 0}]
    append line [format " %s" [expr {$room || $count ? $count : "-"}]]
    if {$room && $count == 0} {
      lappend empty "($column, $row)"
    }
    if {$count > 2} {
      lappend crowded "($column, $row)"
    }
  }
  puts $line
}
result [expr {[llength $empty] == 0}] "[llength $empty] regions with room hold no group [join $empty]"
result [expr {[llength $crowded] == 0}] "[llength $crowded] regions hold more than two groups [join $crowded]"

# =============================================================================
# Listing
# =============================================================================
if {[info exists ::env(SPARES_LIST)]} {
  set out [open $::env(SPARES_LIST) w]
  puts $out "# rideau_tnr spare cells, from [file tail $::env(CHECK_DEF)]"
  puts $out "# [dict size $groups] groups on a $columns x $rows grid over the core, [llength [lindex [dict values $groups] 0]] cells each."
  puts $out "# Every input is tied low by the group's tie cell, and the flop takes the gated clock of the flops nearest it."
  puts $out "# Outputs are open. Places are lower-left corners in um, R0."
  if {$used_list ne ""} {
    puts $out "# The [dict size $used] cells in use, listed in [file tail $used_list], are left out."
  }
  puts $out [format "# %-8s %-26s %-22s %9s %9s" group instance master x y]
  foreach place [lsort -dictionary [dict keys $groups]] {
    foreach inst [lsort -dictionary [lmap inst [dict get $groups $place] {$inst getName}]] {
      if {[dict exists $used $inst]} {
        continue
      }
      set inst [$block findInst $inst]
      lassign [$inst getLocation] x y
      puts $out [format "  %-8s %-26s %-22s %9.3f %9.3f" [join $place ,] [$inst getName] [[$inst getMaster] getName] \
        [um $x] [um $y]]
    }
  }
  close $out
}

if {$failures} {
  puts "check_spares: $failures failures"
  exit 1
}
puts "check_spares: all spare cell targets met"
