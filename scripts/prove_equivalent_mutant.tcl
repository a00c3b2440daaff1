# -----------------------------------------------------------------------------
# prove_equivalent_mutant.tcl
# A unit against a mutant copy, all states
# -----------------------------------------------------------------------------
set original_file $::env(MUTANT_ORIGINAL)
set mutant_file   $::env(MUTANT_COPY)
set unit          $::env(MUTANT_UNIT)

# The clock gate cell is read as a box and cut out, so that its enable, test
# enable and clock become compared outputs and its gated clock a shared input.
# Equal enables and equal data then give equal next states.
proc read_control {source_file design_name} {
  global unit
  yosys read_verilog -lib tb/models/ICGx2_ASAP7_75t_L.v
  yosys read_slang rtl/tnr_pkg.sv rtl/tnr_clock_gate.sv $source_file --top $unit
  yosys hierarchy -top $unit
  yosys proc
  yosys flatten
  yosys chformal -remove
  yosys expose -evert t:ICGx2_ASAP7_75t_L
  yosys design -stash $design_name
}

read_control $original_file original
read_control $mutant_file mutant

# Pairing by name
yosys design -copy-from original -as gold $unit
yosys design -copy-from mutant -as gate $unit
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv

# Every output and register input is proved equal under equal inputs and equal
# register states, which is a proof for all states, not only those after reset.
yosys equiv_simple
yosys equiv_status -assert
