# ==============================================================================
# trunk_rule.tcl : top clock trunk rule before detailed routing
# ==============================================================================

source [file join $::env(FLOW_LIB) clock_trunk.tcl]

# ------------------------------------------------------------------------------
# Double spacing on M6 and M7
# ------------------------------------------------------------------------------
# The rule is assigned after global routing. Assigned before it, on the same
# placement and clock layers, global routing kept overflow on the trunk nets
# at the slice edges through 30 extra iterations, where it cleared without
# the rule. The detailed router applies the rule where the guides lead.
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
  set dropped [clock_trunk_keep_guides $trunk_nets {M6 M7}]
  set gates [clock_trunk_block_pins $trunk_nets M3]
  utl::info FLW 1092 "trunk rule: $trunk_rule on [llength $trunk_nets] $port trunk nets, $dropped guides below M6 dropped,\
    M3 blocked over the clock pins of $gates gates"
}
