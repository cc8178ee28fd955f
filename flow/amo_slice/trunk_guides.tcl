# ==============================================================================
# trunk_guides.tcl : slice trunk held to M5 and M6 for routing
# ==============================================================================

source [file join $::env(FLOW_LIB) clock_trunk.tcl]

lassign [clock_trunk_split core_clk] trunk_nets leaf_nets
set dropped [clock_trunk_keep_guides $trunk_nets {M5 M6}]
utl::info FLW 993 "trunk guides: $dropped guides below M5 dropped on [llength $trunk_nets] trunk nets"

# ------------------------------------------------------------------------------
# M3 kept out of the rib columns between gates
# ------------------------------------------------------------------------------
# The gates of a rib stand in one column, where the router joins neighbours
# with M3 under the rib instead of rising to it.
set gates [clock_trunk_block_pins $trunk_nets M3]
utl::info FLW 1113 "trunk guides: M3 blocked over the clock pins of $gates gates"
