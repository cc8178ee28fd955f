# Case: the clock ports are held at 0 by case analysis, so that no clock edge
# reaches a register and the shift mode has no timed path.
# expect: eco_paths
# env: ECO_CHECK_MODE=shift ECO_CHECK_CORNER=slow
source [file join [file dirname [file normalize [info script]]] .. .. .. constraints $::env(DESIGN_NAME)_shift.sdc]
set_case_analysis 0 [get_ports -quiet {core_clk cfg_clk}]
