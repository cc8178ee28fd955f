# ==============================================================================
# route.tcl : top settings before global routing
# ==============================================================================

source [file join $::env(FLOW_LIB) padding.tcl]
source [file join $::env(FLOW_LIB) hold_cells.tcl]
source [file join $::env(FLOW_LIB) clock_trunk.tcl]

# ------------------------------------------------------------------------------
# Clock trunk rule
# ------------------------------------------------------------------------------
# Double spacing on M6 and M7 and default width, the lower layers as the
# technology has them. The tree was built without a rule of its own.
set trunk_rule CLOCK_TRUNK
if {[[ord::get_db_block] findNonDefaultRule $trunk_rule] eq "NULL"} {
  create_ndr -name $trunk_rule \
    -width   {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
    -spacing {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.064 M7 0.064}
}

foreach port {core_clk cfg_clk} {
  lassign [clock_trunk_split $port] trunk_nets leaf_nets
  foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net [$net getName]
  }
  utl::info FLW 1091 "route: $trunk_rule on [llength $trunk_nets] $port trunk nets, [llength $leaf_nets] leaf nets free"
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# The router keeps nets that clock no register pin, the trunk and the slice
# clock nets among them, to the clock layers.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
