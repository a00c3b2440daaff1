# -----------------------------------------------------------------------------
# check_top.tcl
# Overlap, keep-out and connectivity of the trial's layout
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_common.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(BLOCK_LEF)
read_lef $::env(MONITOR_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set failures 0
proc check {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

foreach name [concat $engines $monitors] {
  if {[$block findInst $name] eq "NULL"} {
    error "check_top: no instance $name in $::env(CHECK_DEF)"
  }
}

# =============================================================================
# Overlap
# =============================================================================

# A monitor lies inside its engine's outline by design, so instances are
# compared by their abstracts' shapes below M6, where only the keep-out is
# free.
set low_limit [[$tech findLayer M6] getNumber]

proc low_shapes {inst} {
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getNumber] < $::low_limit} {
      lappend shapes [list [$layer getName] [transform_box [$inst getTransform] [box_of $box]]]
    }
  }
  return $shapes
}

set placed [concat $engines $monitors]
foreach name $placed {
  set inst [$block findInst $name]
  dict set outline $name [box_of [$inst getBBox]]
  dict set shapes $name [low_shapes $inst]
}

for {set i 0} {$i < [llength $placed]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
    set first [lindex $placed $i]
    set second [lindex $placed $j]
    if {![boxes_overlap [dict get $outline $first] [dict get $outline $second]]} {
      check overlap 1 "$first and $second apart"
      continue
    }
    set layers {}
    foreach a [dict get $shapes $first] {
      foreach b [dict get $shapes $second] {
        if {[lindex $a 0] ni $layers && [boxes_overlap [lindex $a 1] [lindex $b 1]]} {
          lappend layers [lindex $a 0]
        }
      }
    }
    if {[llength $layers]} {
      check overlap 0 "$second lies on shapes of $first on [llength $layers] layers ([join $layers { }])"
    } else {
      check overlap 1 "$first and $second share no shape below M6"
    }
  }
}

# =============================================================================
# Keep-out
# =============================================================================
set keepout [expr {round($::env(KEEPOUT_UM) * $dbu)}]
foreach engine $engines monitor $monitors {
  set box [keepout_box [$block findInst $engine] $keepout]
  check keep-out [box_inside [dict get $outline $monitor] $box] \
    "$monitor at [format_box [dict get $outline $monitor]], keep-out of $engine at [format_box $box]"
}

# =============================================================================
# Monitor supply
# =============================================================================
foreach monitor $monitors {
  foreach pin {VDD VSS} {
    set net [[[$block findInst $monitor] findITerm $pin] getNet]
    if {$net eq "NULL"} {
      check supply 0 "$monitor/$pin on no net"
      continue
    }
    set passed [expr {![catch {check_power_grid -net [$net getName]} message]}]
    check supply $passed "[$net getName] from $monitor/$pin to its top-level pin[expr {$passed ? {} : " ($message)"}]"
  }
}

# =============================================================================
# Signal connectivity
# =============================================================================

# Wire and pin shapes of a net are joined where they touch on one layer,
# and every pin must end up in one group.
proc wire_pieces {net} {
  set pieces {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $pieces
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set id 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [box_of $shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend pieces [list wire$id [$via getBottomLayer] $box] [list wire$id [$via getTopLayer] $box]
      } else {
        lappend pieces [list wire$id [$shape getTechLayer] $box]
        incr ::wire_length [$shape getLength]
      }
      incr id
    }
  }
  return $pieces
}

proc pin_pieces {net} {
  set pieces {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pieces [list $name [$box getTechLayer] [transform_box [$inst getTransform] [box_of $box]]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pieces [list [$bterm getName] [$box getTechLayer] [box_of $box]]
      }
    }
  }
  return $pieces
}

proc group_of {name} {
  while {[dict get $::parent $name] ne $name} {
    set name [dict get $::parent $name]
  }
  return $name
}

# The placed layout has no signal wires yet.
if {$::env(CHECK_STAGE) eq "routed"} {
  set open_nets 0
  set wire_length 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [pin_pieces $net]
    set pieces [concat [wire_pieces $net] $pins]
    set ::parent {}
    foreach piece $pieces {
      dict set ::parent [lindex $piece 0] [lindex $piece 0]
    }
    for {set i 0} {$i < [llength $pieces]} {incr i} {
      lassign [lindex $pieces $i] first first_layer first_box
      for {set j [expr {$i + 1}]} {$j < [llength $pieces]} {incr j} {
        lassign [lindex $pieces $j] second second_layer second_box
        if {$first_layer eq $second_layer && [boxes_touch $first_box $second_box]} {
          dict set ::parent [group_of $first] [group_of $second]
        }
      }
    }

    set names [lsort -unique [lmap piece $pins {lindex $piece 0}]]
    set joined 0
    foreach name $names {
      if {[group_of $name] eq [group_of [lindex $names 0]]} {
        incr joined
      }
    }
    set connected [expr {[$net getWire] ne "NULL" && $joined == [llength $names]}]
    if {!$connected} {
      incr open_nets
    }
    check connectivity $connected "[$net getName] joins $joined of [llength $names] pins"
  }
  puts "check_top: open nets $open_nets"
  puts [format "check_top: signal wire length %.1f um" [expr {$wire_length / double($dbu)}]]
}

if {$failures} {
  error "check_top: $failures checks failed"
}
puts "check_top: every check passed"
