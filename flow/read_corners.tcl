# -----------------------------------------------------------------------------
# read_corners.tcl
# Liberty of the slow, typical and fast corners
# -----------------------------------------------------------------------------

# The caller names the corners in corners: slow, typ, fast or several.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tags {slow SS typ TT fast FF}

if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {L R SL} {
    foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                        OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                        SEQ_${vt}VT_${tag}_nldm_220123.lib] {
      read_liberty {*}$corner_option $library_dir/asap7sc7p5t_$group
    }
  }
  read_liberty {*}$corner_option $library_dir/fakeram_256x64.lib
}
