# -----------------------------------------------------------------------------
# report_timing.tcl
# Slow-corner timing of a placed database
# -----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach group [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                      OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                      SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_design_area
