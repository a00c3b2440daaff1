# -----------------------------------------------------------------------------
# clock_groups.tcl
# Gated flop groups and their arrival against neighbours
# -----------------------------------------------------------------------------

# The flops behind each clock gate form a group. A group is compared with
# the flops of other groups within 20 um of its centre, so that a gate
# whose branch runs faster than those around it shows as early.
set ::clock_group_reach_um 20.0

# Mean of the early and late rising arrival at a pin, or "" without a clock
proc clock_rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Gate that clocks a flop, through the tree's buffers and inverters, or ""
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Arrival at every flop's clock pin, by instance
proc flop_arrivals {corner} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [clock_rise_arrival $pin $corner]
    if {$arrival ne ""} {
      dict set arrivals $inst $arrival
    }
  }
  return $arrivals
}

# One entry a gate: gate, flops, mean arrival, mean of the neighbours, and
# how much earlier the group is than its neighbours
proc gated_groups {arrivals} {
  set reach [ord::microns_to_dbu $::clock_group_reach_um]
  set members [dict create]
  set places [dict create]
  set buckets [dict create]
  dict for {inst arrival} $arrivals {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gate [clock_gate_of $inst]
    dict set places $inst [list $x $y $gate]
    dict lappend buckets "[expr {$x / $reach}] [expr {$y / $reach}]" $inst
    if {$gate ne ""} {
      dict lappend members $gate $inst
    }
  }

  set groups {}
  dict for {gate insts} $members {
    set sum_x 0
    set sum_y 0
    set sum_arrival 0.0
    foreach inst $insts {
      lassign [dict get $places $inst] x y
      incr sum_x $x
      incr sum_y $y
      set sum_arrival [expr {$sum_arrival + [dict get $arrivals $inst]}]
    }
    set centre_x [expr {$sum_x / [llength $insts]}]
    set centre_y [expr {$sum_y / [llength $insts]}]
    set mean [expr {$sum_arrival / [llength $insts]}]

    set around {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$centre_x / $reach + $dx}] [expr {$centre_y / $reach + $dy}]"
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach inst [dict get $buckets $key] {
          lassign [dict get $places $inst] x y other
          if {$other ne $gate && abs($x - $centre_x) <= $reach && abs($y - $centre_y) <= $reach} {
            lappend around [dict get $arrivals $inst]
          }
        }
      }
    }
    if {![llength $around]} {
      continue
    }
    set neighbours [expr {[tcl::mathop::+ {*}$around] / [llength $around]}]
    lappend groups [list $gate [llength $insts] $mean $neighbours [expr {$neighbours - $mean}]]
  }
  return [lsort -real -decreasing -index 4 $groups]
}
