# -----------------------------------------------------------------------------
# bloat_abstract.tcl
# Abstract with every obstruction over the whole outline
# -----------------------------------------------------------------------------
lassign $argv source_lef bloated_lef

set input [open $source_lef]
set output [open $bloated_lef w]
set size {}
set layers {}
set in_obstruction 0
set obstructions 0

while {[gets $input line] >= 0} {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [list $width $height]
  }

  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    set layers {}
    puts $output $line
    continue
  }

  if {!$in_obstruction} {
    puts $output $line
    continue
  }

  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer ni $layers} {
      lappend layers $layer
    }
    continue
  }

  # Each layer that had any obstruction gets one over the whole outline.
  if {[regexp {^\s*END\s*$} $line]} {
    if {$size eq {}} {
      error "bloat_abstract: OBS before SIZE in $source_lef"
    }
    foreach layer $layers {
      puts $output "    LAYER $layer ;"
      puts $output "     RECT  0 0 [join $size { }] ;"
    }
    puts $output $line
    set in_obstruction 0
    incr obstructions
  }
}
close $input
close $output

if {$obstructions != 1} {
  error "bloat_abstract: $obstructions OBS sections in $source_lef, expected one"
}
