# ==============================================================================
# resize_post.tcl : repeaters on long top nets, then supplies
# ==============================================================================
# Long nets along the channels are routed on M3, where the extracted slew at
# the far end came out up to 60% above the estimates (a port buffer 137 um
# from u_slice2/scan_in[3]: 247 ps estimated, 396 ps routed), so repair saw
# no violation there. Repeaters hold every top wire to TOP_MAX_WIRE_LENGTH.
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -verbose

source [file join $::env(FLOW_LIB) supplies.tcl]
