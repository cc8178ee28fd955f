# ==============================================================================
# eco.tcl : hold and slew repair of the routed slice
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_LIB) eco_repair.tcl]

# ------------------------------------------------------------------------------
# Routed slice
# ------------------------------------------------------------------------------
lassign [eco_open $::env(SLICE_FUNC_SDC)] bands slow_leaves cells nets

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set split [eco_split_leaves $slow_leaves]
# Hold buffers stay where the resizer puts them. Moved to their loads, two of
# them left M2 shorts with old nets that the router never cleared.
eco_repair_hold $cells $::env(ECO_HOLD_MARGIN) 0

# The new nets have no wire in the SPEF (EST-0027), so slew, capacitance and
# fanout are repaired on placement estimates, which cover every net.
estimate_parasitics -placement
repair_design_helper
eco_report repaired

# ------------------------------------------------------------------------------
# Placement and routing of the changes
# ------------------------------------------------------------------------------
eco_legalize $cells
set destroyed [eco_destroy_changed_wires $cells $nets]
utl::info FLW 1222 "eco: $split leaves split, [eco_unrouted_nets] nets without\
  wires, $destroyed of them removed here and the rest by the resizer"
global_route -end_incremental
eco_trunk_rule core_clk {M5 M6}

# The trunk keeps the wiring it was given first.
lassign [clock_trunk_split core_clk 0] trunk_nets leaf_nets
eco_route_and_verify $bands [clock_trunk_routed $trunk_nets]
eco_fill_and_write
