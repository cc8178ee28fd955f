# ==============================================================================
# stage_timing.tcl : top slack of one stage, corner and mode
# ==============================================================================
# Run by 'make run' of ORFS with CHECK_ODB, CHECK_CORNER (slow or fast),
# CHECK_MODE (func or shift) and CHECK_PARASITICS (placement, global_route or
# a SPEF file). One corner is loaded, with the slice view of that corner,
# propagated clocks and the committed SDC of the mode.

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]

source $::env(PLATFORM_TCL)
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS) $::env(SLICE_VIEWS)/amo_slice_$corner.lib] {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
source [file join $::env(FLOW_LIB) wire_rc.tcl]

set parasitics $::env(CHECK_PARASITICS)
switch -- $parasitics {
  placement    { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  default      { read_spef $parasitics }
}

# Gates with a tied enable, and in shift every gate, pass no edge in OpenSTA
# until their enables are marked don't-care.
source [file join $::env(FLOW_LIB) clock_gate_constants.tcl]
if {$mode eq "shift"} {
  set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc [file normalize [file join $::env(TOP_FLOW) .. .. constraints amo_top_$mode.sdc]]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set setup    [sta::worst_slack_cmd max]
set hold     [sta::worst_slack_cmd min]
set tns      [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set label "[file rootname [file tail $::env(CHECK_ODB)]] $mode $corner"
puts [format "TIMING %-24s setup_wns_ps %8.1f  setup_tns_ps %9.1f  hold_wns_ps %8.1f  hold_tns_ps %9.1f" \
  $label [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] [expr {$hold_tns * 1e12}]]

foreach clock {core_clk cfg_clk} {
  if {[llength [get_clocks -quiet $clock]]} {
    source /opt/signoff/sdc.tcl
    puts [format "TIMING %-24s %s mean_arrival_ps %.1f" $label $clock [mean_clock_arrival $clock]]
  }
}
report_clock_latency -include_internal_latency
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
