# Case: a disabled arc stops the clock at the root clock gate, so every
# register behind it is left without a clock.
# expect: unconstrained_endpoints
source [file join [file dirname [file normalize [info script]]] .. .. .. constraints amo_slice_func.sdc]
set_disable_timing -from CLK -to GCLK [get_cells u_root_gate/u_icg]
