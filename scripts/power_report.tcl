# -----------------------------------------------------------------------------
# power_report.tcl
# Typical-corner power of one bench run
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] power_annotation.tcl]

set netlist_file $::env(POWER_NETLIST)
set spef_file    $::env(POWER_SPEF)
set vcd_file     $::env(POWER_VCD)
set vcd_scope    $::env(POWER_SCOPE)
set result_file  $::env(POWER_RESULT)
set minimum_pct  $::env(POWER_FLOOR_PCT)

# =============================================================================
# Libraries at TT, 0.70 V, 25 C
# =============================================================================
set corner      TT
set sram_cell   fakeram_256x64
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set liberty_files {}
foreach vt {L R SL} {
  foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    lappend liberty_files $library_dir/asap7sc7p5t_$group
  }
}

# The SRAM has a typical view only, so its power is an estimate.
lappend liberty_files $library_dir/$sram_cell.lib

foreach liberty_file $liberty_files {
  read_liberty $liberty_file
}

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
lassign [annotated_pins $annotation_file] dumped_pins total_pins
set dumped_pct [expr {$total_pins > 0 ? 100.0 * $dumped_pins / $total_pins : 0.0}]
puts [format "activity: %d of %d pins from the dump (%.1f%%)" $dumped_pins $total_pins $dumped_pct]
if {$dumped_pct < $minimum_pct} {
  puts "power_report: the dump covers [format %.1f $dumped_pct]% of the pins, below $minimum_pct%"
  exit 1
}

# =============================================================================
# Inputs of the analysis
# =============================================================================

# The digests are taken here, from the files that were read, so that a
# hand-off report can be held against the views.
set handle [open [file rootname $result_file].inputs w]
puts $handle "corner  $corner"
foreach liberty_file $liberty_files {
  puts $handle "liberty $liberty_file"
}
puts $handle "netlist $netlist_file [lindex [exec sha256sum $netlist_file] 0]"
puts $handle "spef    $spef_file [lindex [exec sha256sum $spef_file] 0]"
foreach clock [all_clocks] {
  puts $handle "clock   [get_name $clock] [get_property $clock period] [sta::unit_scaled_suffix time]"
}
puts $handle "macro   $sram_cell [llength [get_cells -hierarchical -filter "ref_name == $sram_cell"]]"
puts $handle "scope   $vcd_scope"
close $handle

# =============================================================================
# Reports
# =============================================================================
report_power -digits 4
report_power -digits 4 > [file rootname $result_file].groups

# The result is written last, because make takes it as the mark of a
# complete analysis.
report_power -digits 6 -format json > $result_file
