# ==============================================================================
# trunk_first.tcl : slice clock trunk routed alone before the rest
# ==============================================================================
# Runs between global and detailed routing on 5_1_grt.odb, in a session of
# its own: the detailed router keeps its view of the design from one run to
# the next in a session, and would not see the trunk held afterwards.

source [file join $::env(FLOW_LIB) clock_trunk.tcl]
source [file join $::env(FLOW_LIB) trunk_hold.tcl]

set odb $::env(TRUNK_ODB)
read_db $odb
set block [ord::get_db_block]

# The trunk is what the rule report counts. The SRAM clock nets below their
# gates keep the trunk's rule and layers but are routed with the rest.
lassign [clock_trunk_split core_clk] clock_nets leaf_nets
lassign [clock_trunk_split core_clk 0] trunk_nets leaf_nets
set routed [llength [clock_trunk_routed $trunk_nets]]
if {$routed} {
  utl::info FLW 1237 "trunk first: $routed of [llength $trunk_nets] trunk nets already routed in $odb"
  exit
}
set dropped [clock_trunk_keep_guides $clock_nets {M5 M6}]
utl::info FLW 993 "trunk first: $dropped guides below M5 dropped on [llength $clock_nets] clock nets,\
  [llength $trunk_nets] of them trunk"

# ------------------------------------------------------------------------------
# Trunk alone
# ------------------------------------------------------------------------------
# Global routing is repeated for the trunk alone, with the rib fences in
# place, so that its guides follow the planned tracks. The other nets get
# their own guides back afterwards.
set others [trunk_hold_isolate $trunk_nets]
set before [$block getObstructions]
set fences [trunk_hold_fences $trunk_nets 2000 1500 500 150 1500 300]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
clock_trunk_keep_guides $trunk_nets {M5 M6}
set gates [clock_trunk_block_pins $trunk_nets M3]
utl::info FLW 1233 "trunk first: [llength $fences] fence strips, M3 blocked over the clock pins of $gates gates"

detailed_route -output_drc $::env(REPORTS_DIR)/5_1_trunk_drc.rpt -verbose 1
foreach obstruction [$block getObstructions] {
  if {$obstruction ni $before} {
    odb::dbObstruction_destroy $obstruction
  }
}
trunk_hold_restore $others
utl::info FLW 1234 "trunk first: [trunk_hold_share $trunk_nets {M5 M6}]"
write_db $odb
