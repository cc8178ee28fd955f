# ==============================================================================
# route_post.tcl : top input pin nets released after global routing
# ==============================================================================

# The trunk's own route and its hold reconnect these nets in later sessions.
source [file join $::env(FLOW_LIB) pin_nets.tcl]
hold_pin_nets 0
