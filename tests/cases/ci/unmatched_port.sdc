# Case: a load is set on ports that the slice does not have.
# expect: sdc_matches
source [file join [file dirname [file normalize [info script]]] .. .. .. constraints amo_slice_func.sdc]
set_load 4 [get_ports evt_total*]
