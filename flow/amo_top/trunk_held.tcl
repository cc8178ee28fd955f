# ==============================================================================
# trunk_held.tcl : top trunk rule, trunk held while the rest is routed
# ==============================================================================

source [file join $::env(TOP_FLOW) trunk_rule.tcl]
source [file join $::env(FLOW_LIB) trunk_hold.tcl]

set held_nets [clock_trunk_nets {core_clk cfg_clk}]
set ::trunk_held [trunk_hold $held_nets {M6 M7}]
utl::info FLW 1235 "trunk held: [llength $held_nets] trunk nets held as special wiring"
