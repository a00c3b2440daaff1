# -----------------------------------------------------------------------------
# outline.tcl
# Die and core sized from the scan netlist
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set db [ord::get_db]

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
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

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

set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION_TARGET) / 100.0)}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {$core_area / $core_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]

# A core fixed in the settings wins, so that an RTL change keeps the
# floorplan and its pins.
if {[info exists ::env(CORE_SIZE_UM)] && $::env(CORE_SIZE_UM) ne ""} {
  lassign $::env(CORE_SIZE_UM) core_width core_height
}

set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, %.2f%% used" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
