# -----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints at 1.2 GHz
# -----------------------------------------------------------------------------

# =============================================================================
# Core clock
# =============================================================================
create_clock -name clk -period 833 [get_ports clk]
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

# Scan shift is off in functional mode; capture is timed here.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Port environment
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# =============================================================================
# Current stream (abutting upstream stage)
# =============================================================================
set_input_delay  {*}$outside -max 400 [get_ports {cur_valid cur_data[*] cur_packet cur_last}]
set_input_delay  {*}$outside -min 0   [get_ports {cur_valid cur_data[*] cur_packet cur_last}]
set_output_delay {*}$outside -max 450 [get_ports cur_ready]
set_output_delay {*}$outside -min 0   [get_ports cur_ready]

# =============================================================================
# Reference stream (read DMA)
# =============================================================================
set_input_delay  {*}$outside -max 500 [get_ports {ref_valid ref_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {ref_valid ref_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports ref_ready]
set_output_delay {*}$outside -min 0   [get_ports ref_ready]

# =============================================================================
# Output stream (write DMA)
# =============================================================================
set_input_delay  {*}$outside -max 500 [get_ports out_ready]
set_input_delay  {*}$outside -min 0   [get_ports out_ready]
set_output_delay {*}$outside -max 450 [get_ports {out_valid out_data[*] out_packet out_last}]
set_output_delay {*}$outside -min 0   [get_ports {out_valid out_data[*] out_packet out_last}]

# =============================================================================
# Reset and scan
# =============================================================================
set_input_delay  {*}$outside -max 400 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
