# ==============================================================================
# timing_report.tcl : worst paths of a placed block at each corner
# ==============================================================================
# Run by 'make run' of ORFS with CHECK_ODB and CHECK_SDC (the flow's SDC of
# that stage). Placement parasitics, ideal clocks.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

foreach corner $::env(CORNERS) {
  puts "\n==== $corner: setup endpoints"
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format end -digits 1
  puts "\n==== $corner: hold endpoints"
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -digits 1
}

puts "\n==== slow: worst setup paths"
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {fanout capacitance slew} -digits 1
puts "\n==== slow: worst path from an input and to an output"
report_checks -path_delay max -scenes slow -from [all_inputs -no_clocks] -digits 1
report_checks -path_delay max -scenes slow -to [all_outputs] -digits 1
puts "\n==== slow: worst path into an SRAM and out of one"
set srams [get_cells -filter "ref_name == fakeram_256x64" *]
set sram_inputs {}
set sram_clocks {}
foreach pin [get_pins -of_objects $srams] {
  if {[get_property $pin direction] eq "input"} {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend sram_clocks $pin
    } else {
      lappend sram_inputs $pin
    }
  }
}
report_checks -path_delay max -scenes slow -to $sram_inputs -digits 1
report_checks -path_delay max -scenes slow -from $sram_clocks -digits 1
