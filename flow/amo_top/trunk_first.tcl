# ==============================================================================
# trunk_first.tcl : top clock trunk routed alone before the rest
# ==============================================================================
# Runs on 5_1_grt.odb in a session of its own, as the slice's stage does. The
# trunk keeps the guides of the full global route, lifted to M6 and M7 by the
# rule script: a global route of the trunk alone gave 93.4% on the layers
# against 95.6% with these guides (trials T12 and T13).

source [file join $::env(FLOW_LIB) clock_trunk.tcl]
source [file join $::env(FLOW_LIB) trunk_hold.tcl]

set odb $::env(TRUNK_ODB)
read_db $odb
set block [ord::get_db_block]

# The rule script places M3 blockages over the gates' clock pins, which are
# taken out again here, since it places them once more ahead of the detailed
# routing of the rest.
set before [$block getObstructions]
source [file join $::env(TOP_FLOW) trunk_rule.tcl]

set first_nets [clock_trunk_nets {core_clk cfg_clk}]
set routed [llength [clock_trunk_routed $first_nets]]
if {$routed} {
  utl::info FLW 1237 "trunk first: $routed of [llength $first_nets] trunk nets already routed in $odb"
  exit
}

# ------------------------------------------------------------------------------
# Trunk alone
# ------------------------------------------------------------------------------
set others [trunk_hold_isolate $first_nets]
detailed_route -output_drc $::env(REPORTS_DIR)/5_1_trunk_drc.rpt -verbose 1
trunk_hold_restore $others

foreach obstruction [$block getObstructions] {
  if {$obstruction ni $before} {
    odb::dbObstruction_destroy $obstruction
  }
}
utl::info FLW 1234 "trunk first: [trunk_hold_share $first_nets {M6 M7}]"
write_db $odb
