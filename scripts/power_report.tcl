# -----------------------------------------------------------------------------
# power_report.tcl
# Typical-corner power of one bench run
# -----------------------------------------------------------------------------
set netlist_file $::env(POWER_NETLIST)
set spef_file    $::env(POWER_SPEF)
set vcd_file     $::env(POWER_VCD)
set vcd_scope    $::env(POWER_SCOPE)
set result_file  $::env(POWER_RESULT)
set minimum_pct  95.0

# =============================================================================
# Libraries at TT, 0.70 V, 25 C
# =============================================================================
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group [list AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
                      OA_${vt}VT_TT_nldm_211120.lib.gz SIMPLE_${vt}VT_TT_nldm_211120.lib.gz \
                      SEQ_${vt}VT_TT_nldm_220123.lib] {
    read_liberty $library_dir/asap7sc7p5t_$group
  }
}
read_liberty $library_dir/fakeram_256x64.lib

# =============================================================================
# Routed netlist, constraints and parasitics
# =============================================================================
read_verilog $netlist_file
link_design rideau_tnr

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

# =============================================================================
# Activity
# =============================================================================
read_vcd -scope $vcd_scope $vcd_file

# Pins that the dump does not reach would keep the default activity, so an
# empty or misplaced dump would pass as a quiet design.
set annotation_file [file rootname $result_file].annotation
report_activity_annotation > $annotation_file
set handle [open $annotation_file]
set pin_counts [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*([a-z_]+)\s+(\d+)\s*$} $line -> source count]} {
    dict set pin_counts $source $count
  }
}
close $handle

set total_pins [tcl::mathop::+ 0 {*}[dict values $pin_counts]]
set dumped_pins [expr {[dict exists $pin_counts vcd] ? [dict get $pin_counts vcd] : 0}]
set dumped_pct [expr {$total_pins > 0 ? 100.0 * $dumped_pins / $total_pins : 0.0}]
puts [format "activity: %d of %d pins from the dump (%.1f%%)" $dumped_pins $total_pins $dumped_pct]
if {$dumped_pct < $minimum_pct} {
  puts "power_report: the dump covers [format %.1f $dumped_pct]% of the pins, below $minimum_pct%"
  exit 1
}

# =============================================================================
# Reports
# =============================================================================
report_power -digits 4
report_power -digits 6 -format json > $result_file
