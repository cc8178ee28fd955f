# ==============================================================================
# loaded_slice_input.sdc : heavy load on a slice request input
# ==============================================================================
source [file join [file dirname [info script]] .. .. .. constraints amo_top_func.sdc]

# A net load replaces the net's extracted wire in the timer. At 200 fF the
# edge at u_slice0/sreq0_valid comes to about 1,160 ps at SS, above every
# other slice input.
set_load 200 [get_nets {sreq_valid\[0\]}]
