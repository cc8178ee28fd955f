# ==============================================================================
# eco_drc.tcl : final detailed route pass of an ECO layout, trunk unheld
# ==============================================================================
# The ECO routes with the trunk held as special wiring, where the router
# checks no end-of-line rule between the trunk and other wires. On the top of
# run R10 sign-off found four such violations on M3 between a trunk net and a
# channel register's leaf net. A pass in a new session, with the trunk
# wiring back on its nets, finds and repairs them.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_LIB) eco_repair.tcl]

eco_load_routed $::env(ECO_DRC_INPUT)

set bands [eco_obstructions M6]
set report $::env(REPORTS_DIR)/6_eco_final_drc.rpt
detailed_route -output_drc $report -verbose 1
set violations [eco_route_violations $report]
if {$violations} {
  utl::error FLW 1217 "eco drc: $violations detailed route violations remain"
}
eco_verify_routed $bands eco_final
utl::info FLW 1220 "eco drc: final pass clean"
orfs_write_db $::env(ECO_DRC_OUTPUT)
