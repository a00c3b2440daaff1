# -----------------------------------------------------------------------------
# flow.sdc
# Functional constraints as the layout flow reads them
# -----------------------------------------------------------------------------
source $::env(PROJECT_SDC)

# =============================================================================
# Scan enable
# =============================================================================

# The scan enable is held at 0 in the functional mode, and the timer then
# gives its buffer tree no slew and times no scan input of a flop, so no
# repair would size the tree or mend hold on the shift paths. The flow
# leaves it free, while sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# Freed at the functional clock, scan_en would be timed into every clock
# gate's enable within one 833 ps cycle, a path that only the shift mode
# has. scan_en changes only in shift, at 10 ns with 3 ns taken outside, so
# its paths get the first functional edge that leaves them at least those
# 7 ns after the 400 ps input delay, and hold stays at the launching edge.
# An input delay cannot say this, because a latest arrival below the
# earliest one is taken as the two swapped.
set shift_period 10000
set shift_input_delay 3000
set functional_input_delay 400
set shift_cycles [expr {int(ceil(double($shift_period - $shift_input_delay + $functional_input_delay) / \
                                 [get_property [get_clocks clk] period]))}]
set_multicycle_path -setup $shift_cycles -from [get_ports scan_en]
set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports scan_en]
