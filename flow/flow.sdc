# -----------------------------------------------------------------------------
# flow.sdc
# Functional constraints as the layout flow reads them
# -----------------------------------------------------------------------------
source $::env(PROJECT_SDC)

# The scan enable is held at 0 in the functional mode, and the timer then
# gives its buffer tree no slew, so no repair stage sizes it. The flow leaves
# it free, while sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
