# -----------------------------------------------------------------------------
# power_annotation.tcl
# Pin counts from an activity annotation report
# -----------------------------------------------------------------------------

# Returns the pins annotated from the dump and the pins of the whole block.
# A line that is not a source and a count fails, so a changed report format
# cannot pass as full coverage.
proc annotated_pins {annotation_file} {
  set handle [open $annotation_file]
  set pin_counts [dict create]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*([a-z_]+)\s+(\d+)\s*$} $line -> source count]} {
      close $handle
      error "cannot read \"$line\" in $annotation_file"
    }
    dict set pin_counts $source $count
  }
  close $handle

  set total_pins [tcl::mathop::+ 0 {*}[dict values $pin_counts]]
  set dumped_pins [expr {[dict exists $pin_counts vcd] ? [dict get $pin_counts vcd] : 0}]
  return [list $dumped_pins $total_pins]
}
