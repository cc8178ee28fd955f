# ==============================================================================
# timing_report.tcl : worst paths of the placed top by mode and corner
# ==============================================================================
# Run by 'make run' of ORFS with CHECK_ODB and CHECK_MODE (func or shift).
# The mode's committed SDC is read with SIGNOFF_MODE set, so the static test
# inputs are held as in sign-off. Placement parasitics and ideal clocks.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(CHECK_MODE)
set ::env(SIGNOFF_MODE) $mode
read_sdc [file join $::env(TOP_FLOW) .. .. constraints amo_top_$mode.sdc]
source [file join $::env(FLOW_LIB) clock_gate_constants.tcl]
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  puts "\n==== $mode $corner"
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -scenes $corner -group_path_count 100000 -format end -digits 1
    set text [sta::redirect_string_end]
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text "\n"] {
      if {[regexp {\s(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
    }
    puts [format "TIMING %-5s %-4s %-5s worst %8s ps  total %10.1f ps  failing %d" \
      $mode $corner $side $worst $total $failing]
  }
}

puts "\n==== $mode slow: worst setup paths"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {fanout capacitance slew} -digits 1
puts "\n==== $mode fast: worst hold paths"
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
if {$mode eq "func"} {
  puts "\n==== func slow: setup endpoints"
  report_checks -path_delay max -scenes slow -group_path_count 40 -format end -digits 1
}
