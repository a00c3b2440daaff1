# -----------------------------------------------------------------------------
# bypass_eco_finish.tcl
# Database, netlist and timing of the spliced ECO DEF
# -----------------------------------------------------------------------------
set_thread_count $::env(THREADS)
set eco_dir $::env(ECO_DIR)
set corners {slow fast}
source [file join [file dirname [info script]] read_corners.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $eco_dir/6_final.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Keep-out obstructions of the start database
set obstruction_file [open $eco_dir/obstructions.txt]
foreach line [split [string trim [read $obstruction_file]] "\n"] {
  lassign $line layer_name x_min y_min x_max y_max
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "bypass_eco: no layer $layer_name"
  }
  odb::dbObstruction_create $block $layer $x_min $y_min $x_max $y_max
}
close $obstruction_file
puts "bypass_eco: [llength [$block getObstructions]] keep-out obstructions"

# =============================================================================
# Results
# =============================================================================
write_db $eco_dir/6_final.odb

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $eco_dir/6_final.v

source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/6_final.spef

# =============================================================================
# Timing of the new nets
# =============================================================================
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $eco_dir/6_final.spef
}
set flop [lindex [split [exec grep "filter_bypass register" $eco_dir/used_spares.txt]] 0]
foreach {mode sdc} [list func $::env(STAGE_SDC) shift $::env(SHIFT_SDC)] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  puts "bypass_eco: $mode"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach corner $corners {
    report_checks -corner $corner -path_delay max -through [get_nets eco_quad_select_n] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
    report_checks -corner $corner -path_delay min -to [get_pins $flop/D] -digits 1
    report_checks -corner $corner -path_delay min -to [get_pins $flop/SI] -digits 1
    report_checks -corner $corner -path_delay min -from [get_pins $flop/CLK] -digits 1
  }
}
report_check_types -max_slew -max_capacitance -violators -digits 3
