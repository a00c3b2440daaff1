# -----------------------------------------------------------------------------
# check_supply.tcl
# Stops the flow on an open supply
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# =============================================================================
# Supply pins
# =============================================================================
set open_pins {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$pin getMTerm] getSigType]} {
      lappend open_pins "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  error "check_supply: [llength $open_pins] supply pins unconnected: [lrange $open_pins 0 9]"
}

# =============================================================================
# Grid
# =============================================================================

# Before placement the cells have no place on the rails, so only the
# straps, the macros and the pins are traced.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set grid_options [expr {$unplaced ? "-floorplanning" : ""}]

foreach supply {VDD VSS} {
  if {[$block findNet $supply] eq "NULL"} {
    error "check_supply: no net $supply"
  }
  check_power_grid -net $supply {*}$grid_options
}
puts "Supply: every supply pin is connected and the VDD and VSS grids are whole"
