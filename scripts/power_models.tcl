# -----------------------------------------------------------------------------
# power_models.tcl
# Cell models for simulating the routed netlist
# -----------------------------------------------------------------------------

lassign $argv netlist_file kit_dir output_file

# =============================================================================
# Cells of the netlist
# =============================================================================
set used [dict create]
set handle [open $netlist_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9]+_ASAP7_75t_(L|R|SL))\s} $line -> cell]} {
    dict set used $cell 1
  }
}
close $handle
set used_cells [lsort [dict keys $used]]
if {[llength $used_cells] == 0} {
  puts stderr "power_models: no kit cells in $netlist_file"
  exit 1
}

# =============================================================================
# Combinational bodies from the kit
# =============================================================================

# The kit has RVT models only. The bodies are the same for every flavour, so
# each one is copied under the flavour's name.
set kit_bodies [dict create]
foreach kit_file [glob -directory $kit_dir asap7sc7p5t_*_RVT_TT_*.v] {
  set handle [open $kit_file]
  set base ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^module\s+([A-Za-z0-9]+)_ASAP7_75t_R\M} $line -> base]} {
      set body {}
    }
    if {$base eq ""} {
      continue
    }
    lappend body $line
    if {[regexp {^endmodule} $line]} {
      dict set kit_bodies $base [join $body "\n"]
      set base ""
    }
  }
  close $handle
}

# =============================================================================
# Sequential cells
# =============================================================================

# The kit's flops and clock gates are built on UDPs and timing-check delayed
# signals, which the two-state simulator cannot run. These are written here
# instead. The clock gate keeps its latch, because an AND of clock and enable
# would pass enable changes that arrive while the clock is high.
proc clock_gate_model {name} {
  return [string cat \
    "module $name (GCLK, ENA, SE, CLK);\n" \
    "  output GCLK;\n" \
    "  input ENA, SE, CLK;\n" \
    "  reg enable_latched;\n" \
    "  always @(CLK or ENA or SE)\n" \
    "    if (!CLK) enable_latched = ENA | SE;\n" \
    "  assign GCLK = CLK & enable_latched;\n" \
    "endmodule\n"]
}

proc scan_flop_model {name} {
  return [string cat \
    "module $name (QN, D, SE, SI, CLK);\n" \
    "  output reg QN;\n" \
    "  input D, SE, SI, CLK;\n" \
    "  always @(posedge CLK)\n" \
    "    QN <= ~(SE ? SI : D);\n" \
    "endmodule\n"]
}

proc flop_model {name} {
  return [string cat \
    "module $name (QN, D, CLK);\n" \
    "  output reg QN;\n" \
    "  input D, CLK;\n" \
    "  always @(posedge CLK)\n" \
    "    QN <= ~D;\n" \
    "endmodule\n"]
}

# =============================================================================
# Model file
# =============================================================================
set models {}
set missing {}
foreach cell $used_cells {
  regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)$} $cell -> base flavour
  if {[string match ICG* $base]} {
    lappend models [clock_gate_model $cell]
  } elseif {[string match SDFH* $base]} {
    lappend models [scan_flop_model $cell]
  } elseif {[string match DFFHQN* $base]} {
    lappend models [flop_model $cell]
  } elseif {[dict exists $kit_bodies $base]} {
    set body [dict get $kit_bodies $base]
    if {[regexp {altos_|delayed_} $body]} {
      lappend missing $cell
      continue
    }
    regsub {^module\s+[A-Za-z0-9]+_ASAP7_75t_R} $body "module $cell" body
    lappend models "$body\n"
  } else {
    lappend missing $cell
  }
}

if {[llength $missing] > 0} {
  puts stderr "power_models: no model for [join $missing {, }]"
  exit 1
}

file mkdir [file dirname $output_file]
set handle [open $output_file w]
puts $handle "`timescale 1ns/1ps"
puts $handle [join $models "\n"]
close $handle
puts "power_models: [llength $used_cells] cells written to $output_file"
