# ==============================================================================
# congestion.tcl : trial global route of a placed block
# ==============================================================================
# Run by 'make run' of ORFS with CHECK_ODB. Routes the signal nets globally
# with the flow's layer settings and reports the overflow, without timing.

read_db $::env(CHECK_ODB)
source $::env(FASTROUTE_TCL)

set report [file rootname $::env(CHECK_ODB)]_congestion.rpt
global_route -allow_congestion -congestion_report_file $report -verbose
utl::info FLW 961 "congestion: report in $report"
