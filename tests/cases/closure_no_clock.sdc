# -----------------------------------------------------------------------------
# closure_no_clock.sdc
# Constraints without a clock, for the closure report
# -----------------------------------------------------------------------------
set_load 10 [all_outputs]
