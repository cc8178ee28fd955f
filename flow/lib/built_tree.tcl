# ==============================================================================
# built_tree.tcl : constraints and figures of a built clock tree
# ==============================================================================

# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the committed SDC is read again then.
proc read_built_tree_sdc {sdc} {
  source [file join $::env(FLOW_LIB) clock_gate_constants.tcl]
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc report_built_tree {} {
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency -include_internal_latency
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
