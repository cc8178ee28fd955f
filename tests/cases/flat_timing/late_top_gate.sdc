# ==============================================================================
# late_top_gate.sdc : one clock gate of the top held back by a derate
# ==============================================================================
source [file join [file dirname [info script]] .. .. .. constraints amo_top_func.sdc]

set_timing_derate -late -cell_delay 20 [get_cells u_rob0/u_out_gate/u_icg]
