# -----------------------------------------------------------------------------
# top_common.tcl
# Instance names and box arithmetic of the top-level trial
# -----------------------------------------------------------------------------

# Each monitor belongs to the engine of the same index.
set engines  {u_tnr0 u_tnr1}
set monitors {u_monitor0 u_monitor1}

# =============================================================================
# Boxes
# =============================================================================

# Boxes are lists {xl yl xh yh} in database units.
proc transform_box {transform box} {
  lassign $box xl yl xh yh
  set low [odb::new_Point $xl $yl]
  set high [odb::new_Point $xh $yh]
  $transform apply $low
  $transform apply $high
  set xs [lsort -integer [list [$low getX] [$high getX]]]
  set ys [lsort -integer [list [$low getY] [$high getY]]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]]
}

proc box_of {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

# The keep-out sits at the engine's north-east corner before the
# engine's orientation is applied.
proc keepout_box {engine keepout} {
  set master [$engine getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  transform_box [$engine getTransform] [list [expr {$width - $keepout}] [expr {$height - $keepout}] $width $height]
}

proc boxes_overlap {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}
}

proc boxes_touch {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  expr {$axl <= $bxh && $bxl <= $axh && $ayl <= $byh && $byl <= $ayh}
}

proc box_inside {inner outer} {
  lassign $inner ixl iyl ixh iyh
  lassign $outer oxl oyl oxh oyh
  expr {$ixl >= $oxl && $iyl >= $oyl && $ixh <= $oxh && $iyh <= $oyh}
}

proc format_box {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set microns [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]
  return "([join [lrange $microns 0 1] {, }]) to ([join [lrange $microns 2 3] {, }])"
}
