# ==============================================================================
# route.tcl : top settings before global routing
# ==============================================================================

source [file join $::env(FLOW_LIB) padding.tcl]
source [file join $::env(FLOW_LIB) hold_cells.tcl]
source [file join $::env(FLOW_LIB) clock_trunk.tcl]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# The router keeps nets that clock no register pin, the trunk and the slice
# clock nets among them, to the clock layers.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach port {core_clk cfg_clk} {
  lassign [clock_trunk_split $port] trunk_nets leaf_nets
  utl::info FLW 1091 "route: [llength $trunk_nets] $port trunk nets, [llength $leaf_nets] leaf nets"
}
