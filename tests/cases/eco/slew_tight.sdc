# Case: the slew limit is cut to 20 ps, below what most nets of the layout
# give at the slow corner.
# expect: eco_slew
# env: ECO_CHECK_MODE=func ECO_CHECK_CORNER=slow
source [file join [file dirname [file normalize [info script]]] .. .. .. constraints $::env(DESIGN_NAME)_func.sdc]
set_max_transition 20 [current_design]
