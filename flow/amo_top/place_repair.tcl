# ==============================================================================
# place_repair.tcl : timing repair of the placed top
# ==============================================================================
# Runs after the first legalization, at both corners, with ideal clocks. The
# padding of the legalization before it still holds in this session.

orfs_write_db $::env(RESULTS_DIR)/3_5_place_dp_unrepaired.odb

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------------------------
# Setup, then hold
# ------------------------------------------------------------------------------
# Setup is repaired in the functional mode as sign-off times it, with the
# static test inputs at 0, so that the scan enable tree is not sized for a
# path that never switches at speed. Hold is repaired with them free, so the
# shift paths get their hold buffers too.
set static_inputs [get_ports {test_mode scan_en}]
set_case_analysis 0 $static_inputs
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) \
  -repair_tns $::env(TOP_TNS_PERCENT) -verbose
unset_case_analysis $static_inputs
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose

# ------------------------------------------------------------------------------
# Legalize again
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
utl::info FLW 1061 "place repair: placement violations [check_placement -verbose]"
source [file join $::env(FLOW_LIB) supplies.tcl]

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
