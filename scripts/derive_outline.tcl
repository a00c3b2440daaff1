# -----------------------------------------------------------------------------
# derive_outline.tcl
# Core, die and spare grid of a synthesized netlist
# -----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $::env(OUTLINE_NETLIST)
link_design rideau_tnr

# The fixed core of the settings is what is being derived again.
set fixed_core $::env(CORE_SIZE_UM)
unset ::env(CORE_SIZE_UM)
source [file join [file dirname [info script]] .. flow outline.tcl]

puts ""
puts "Settings for the flow from this netlist:"
puts [format "  export CORE_SIZE_UM         = %.3f %.3f" $core_width $core_height]
puts "  export SPARE_GRID           = $spare_columns $spare_rows"
puts [format "Die %.3f x %.3f um, %.0f um2; the settings now hold a core of %s um" \
  $die_width $die_height [expr {$die_width * $die_height}] $fixed_core]
