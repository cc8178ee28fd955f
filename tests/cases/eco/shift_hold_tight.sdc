# Case: the hold uncertainty of the scan shift clocks is raised to 30 ps, above
# the shift hold slack of either level at the fast corner.
# expect: eco_hold
# env: ECO_CHECK_MODE=shift ECO_CHECK_CORNER=fast
source [file join [file dirname [file normalize [info script]]] .. .. .. constraints $::env(DESIGN_NAME)_shift.sdc]
set_clock_uncertainty -hold 30 [all_clocks]
