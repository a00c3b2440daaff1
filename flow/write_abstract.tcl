# -----------------------------------------------------------------------------
# write_abstract.tcl
# LEF abstract with the monitor keep-out left open
# -----------------------------------------------------------------------------
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set lef_file $::env(VIEW_LEF)

# =============================================================================
# Keep-out
# =============================================================================

# The floorplan marks the keep-out by routing obstructions on M1 to M5. They
# belong to this block's own routing, so they are removed from the session
# before the abstract is written, and the box is kept.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set box_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$keepout eq ""} {
    set keepout $box_list
  } elseif {$box_list ne $keepout} {
    error "write_abstract: obstructions of more than one box"
  }
  odb::dbObstruction_destroy $obstruction
}
if {$keepout eq ""} {
  error "write_abstract: no keep-out obstruction in the block"
}

set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
  die_left die_bottom die_right die_top
lassign [lmap value $keepout {ord::dbu_to_microns $value}] keep_left keep_bottom keep_right keep_top
if {$keep_right != $die_right || $keep_top != $die_top} {
  error "write_abstract: the keep-out is not at the north-east corner"
}

# =============================================================================
# Two abstracts
# =============================================================================

# The bloated abstract covers each used layer with the whole outline. The
# detailed one lists every shape, and gives what lies over the keep-out on
# the layers above M5.
set bloated_file $lef_file.bloated
set detailed_file $lef_file.detailed
write_abstract_lef -bloat_occupied_layers $bloated_file
write_abstract_lef $detailed_file

set upper_layers {M6 M7 M8 M9}
set over_keepout [dict create]
set handle [open $detailed_file]
set in_obstructions 0
set layer ""
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    OBS {
      set in_obstructions 1
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {!$in_obstructions || $layer ni $upper_layers} {
        continue
      }
      lassign [lrange $words 1 4] left bottom right top
      set left [expr {max($left, $keep_left)}]
      set bottom [expr {max($bottom, $keep_bottom)}]
      set right [expr {min($right, $keep_right)}]
      set top [expr {min($top, $keep_top)}]
      if {$left < $right && $bottom < $top} {
        dict lappend over_keepout $layer [list $left $bottom $right $top]
      }
    }
    END {
      if {[lindex $words 1] eq ""} {
        set in_obstructions 0
      }
    }
  }
}
close $handle

# =============================================================================
# Abstract with the keep-out cut out
# =============================================================================

# Each whole-outline obstruction becomes the outline less the keep-out. The
# layers above M5 then get back the shapes that lie over the keep-out.
proc rect_line {box} {
  return [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
}

set outline_rect [format "RECT %s %s %s %s ;" {*}[lmap value [list $die_left $die_bottom $die_right $die_top] \
  {format %.10g $value}]]
set around_keepout [list \
  [list $die_left $die_bottom $die_right $keep_bottom] \
  [list $die_left $keep_bottom $keep_left $die_top]]

set input [open $bloated_file]
set output [open $lef_file w]
set in_obstructions 0
set layer ""
set cut_layers 0
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set first [lindex $words 0]
  if {$first eq "OBS"} {
    set in_obstructions 1
  } elseif {$first eq "END" && [llength $words] == 1} {
    set in_obstructions 0
  } elseif {$in_obstructions && $first eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$in_obstructions && $first eq "RECT"} {
    if {[join $words " "] ne $outline_rect} {
      error "write_abstract: obstruction on $layer is not the whole outline: $line"
    }
    foreach box $around_keepout {
      puts $output [rect_line $box]
    }
    if {[dict exists $over_keepout $layer]} {
      foreach box [dict get $over_keepout $layer] {
        puts $output [rect_line $box]
      }
    }
    incr cut_layers
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $bloated_file $detailed_file

if {$cut_layers == 0} {
  error "write_abstract: the abstract has no obstruction"
}
puts [format "write_abstract: keep-out %.3f %.3f %.3f %.3f cut out of %d layers" \
  $keep_left $keep_bottom $keep_right $keep_top $cut_layers]
dict for {layer boxes} $over_keepout {
  puts [format "write_abstract: %s keeps %d shapes over the keep-out" $layer [llength $boxes]]
}
