# -----------------------------------------------------------------------------
# outline.tcl
# Die and core sized from the scan netlist
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# =============================================================================
# Area after the scan swap
# =============================================================================

# Each DFFHQN is counted at the area of its SDFH twin, which replaces it
# right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# =============================================================================
# Spare cells
# =============================================================================

# Whole groups on a grid of the core's aspect, as near the share as that allows
set group_area 0.0
foreach {name count} $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "outline: no spare cell master $name"
  }
  set group_area [expr {$group_area + $count * [master_area $master]}]
}
set groups [expr {$cell_area * $::env(SPARE_SHARE_PCT) / 100.0 / $group_area}]
set spare_columns [expr {max(1, round(sqrt($groups * $::env(CORE_ASPECT))))}]
set spare_rows [expr {max(1, round($groups / $spare_columns))}]
set spare_area [expr {$spare_columns * $spare_rows * $group_area}]

# =============================================================================
# Outline
# =============================================================================
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# The height is a whole number of row pairs, so that the lowest and the
# highest rail are both VSS and a mirrored instance keeps the rail order.
set used_area [expr {$cell_area + $spare_area + $macro_area}]
set core_area [expr {$used_area / ($::env(CORE_UTILIZATION_TARGET) / 100.0)}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {$core_area / $core_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]

puts [format "Outline: cells %.1f um2 after the scan swap, spare cells %.1f um2 (%d x %d groups, %.2f%%), macros %.1f um2" \
  $cell_area $spare_area $spare_columns $spare_rows [expr {100.0 * $spare_area / $cell_area}] $macro_area]
puts [format "Outline: derived core %.3f x %.3f um at %s%%" $core_width $core_height $::env(CORE_UTILIZATION_TARGET)]

# A core fixed in the settings wins, so that an RTL change keeps the
# floorplan and its pins until the outline is derived again.
if {[info exists ::env(CORE_SIZE_UM)] && $::env(CORE_SIZE_UM) ne ""} {
  lassign $::env(CORE_SIZE_UM) core_width core_height
}

set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um (%.0f um2), %.2f%% used" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {100.0 * $used_area / ($core_width * $core_height)}]]
