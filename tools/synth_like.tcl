# -----------------------------------------------------------------------------
# synth_like.tcl
# Synthesis that records or reuses how operators were built
# -----------------------------------------------------------------------------
lassign $argv design_json sdc_file out_dir threads choices_in choices_out

set platform $env(FLOW_HOME)/platforms/asap7

# =============================================================================
# Libraries
# =============================================================================

# LVT comes first: it sets the units and gives flops and clock buffers.
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# Every setting must stay as in synth.tcl, or the released RTL no longer
# gives the released netlist and the recorded choices do not apply.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L
set_thread_count $threads

# =============================================================================
# Design
# =============================================================================
set json [read [set channel [open $design_json]]]
close $channel
regexp {"files"\s*:\s*\[([^\]]*)\]} $json -> file_list
set sources [regsub -all {[",]} $file_list " "]

read_rtl -top rideau_tnr {*}$sources

set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# =============================================================================
# Build and write
# =============================================================================
# Without choices to follow, the run only records its own.
file mkdir $out_dir
if {$choices_in eq ""} {
  synthesize -stages $out_dir/stages
} else {
  synthesize -stages $out_dir/stages -like $choices_in
}

write_netlist $out_dir/rideau_tnr.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv
report_choices > $choices_out
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 5 > $out_dir/paths.txt
