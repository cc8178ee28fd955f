# ==============================================================================
# held_scan_gate.sdc : one clock gate held open by a constant SE
# ==============================================================================
source [file join [file dirname [info script]] .. .. .. constraints amo_top_shift.sdc]

# A constant on an SE pin stops the clock at its gate in the timer, so the
# write-address registers of u_cfg lose their clock.
set_case_analysis 1 [get_pins u_cfg/u_aw_gate/u_icg/SE]
