# ==============================================================================
# early_scan_in.sdc : scan inputs changing ahead of the scan clock
# ==============================================================================
source [file join [file dirname [info script]] .. .. .. constraints amo_top_shift.sdc]

# Scan data may change 300 ps before the budget reference's edge, more than
# the hold slack of any scan input (81.9 ps at SS in R7).
set_input_delay {*}$core_outside -min -300 $core_scan_in
