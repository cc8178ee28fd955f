# ==============================================================================
# timing_report.tcl : worst paths of a placed level by corner
# ==============================================================================
# Run by 'make run' of ORFS with CHECK_ODB and either CHECK_SDC, the flow's SDC
# of that stage, or CHECK_LEVEL and CHECK_MODE. A mode's committed SDC is read
# with SIGNOFF_MODE set, so the static test inputs are held as in sign-off.
# Placement parasitics and ideal clocks.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
  set ::env(SIGNOFF_MODE) $mode
  read_sdc [file join $::env(FLOW_LIB) .. .. constraints $::env(CHECK_LEVEL)_$mode.sdc]
  source [file join $::env(FLOW_LIB) clock_gate_constants.tcl]
} else {
  set mode flow
  read_sdc $::env(CHECK_SDC)
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Slack by corner
# ------------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

foreach corner $::env(CORNERS) {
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

# ------------------------------------------------------------------------------
# Endpoints and worst paths
# ------------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  puts "\n==== $mode $corner: setup endpoints"
  report_checks -path_delay max -scenes $corner -group_path_count 40 -format end -digits 1
  puts "\n==== $mode $corner: hold endpoints"
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -digits 1
}

puts "\n==== $mode slow: worst setup paths"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {fanout capacitance slew} -digits 1
puts "\n==== $mode fast: worst hold paths"
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
puts "\n==== $mode slow: worst path from an input and to an output"
report_checks -path_delay max -scenes slow -from [all_inputs -no_clocks] -digits 1
report_checks -path_delay max -scenes slow -to [all_outputs] -digits 1

# ------------------------------------------------------------------------------
# SRAM paths
# ------------------------------------------------------------------------------
set sram_inputs {}
set sram_clocks {}
foreach cell [get_cells *] {
  if {![get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend sram_clocks $pin
    } else {
      lappend sram_inputs $pin
    }
  }
}
if {[llength $sram_clocks]} {
  puts "\n==== $mode slow: worst path into an SRAM and out of one"
  report_checks -path_delay max -scenes slow -to $sram_inputs -digits 1
  report_checks -path_delay max -scenes slow -from $sram_clocks -digits 1
}
