# ==============================================================================
# trunk_held.tcl : slice trunk held while the rest is routed
# ==============================================================================

source [file join $::env(FLOW_LIB) clock_trunk.tcl]
source [file join $::env(FLOW_LIB) trunk_hold.tcl]

lassign [clock_trunk_split core_clk 0] trunk_nets leaf_nets
set ::trunk_held [trunk_hold $trunk_nets]
utl::info FLW 1235 "trunk held: [llength $trunk_nets] trunk nets held as special wiring"
