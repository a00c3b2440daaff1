# -----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints at 100 MHz
# -----------------------------------------------------------------------------

# =============================================================================
# Shift clock
# =============================================================================
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# =============================================================================
# Mode
# =============================================================================

# Every flop shifts and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Port environment
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# =============================================================================
# All ports, 3.0 ns each way
# =============================================================================
set shift_inputs [get_ports {rst_n scan_en scan_in[*] cur_valid cur_data[*] cur_packet cur_last ref_valid ref_data[*] out_ready}]
set shift_outputs [all_outputs]

set_input_delay  {*}$outside -max 3000 $shift_inputs
set_input_delay  {*}$outside -min 0    $shift_inputs
set_output_delay {*}$outside -max 3000 $shift_outputs
set_output_delay {*}$outside -min 0    $shift_outputs
