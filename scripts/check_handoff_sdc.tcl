# ==============================================================================
# check_handoff_sdc.tcl : hand-off SDC read back on its netlist
# ==============================================================================
# Run by sta in a session of its own, with the corner's Liberty files only.
# Any warning or error while the SDC is read fails the check: an object that
# matches nothing, an unknown command or a bad argument.

set name $::env(CHECK_NAME)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

sta::redirect_string_begin
set failed [catch {read_sdc $::env(HANDOFF_SDC)} message]
set text [sta::redirect_string_end]

set faults [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)|\[(WARNING|ERROR)}]
if {$failed} {
  lappend faults "read_sdc stopped: $message"
}
set sdc [file tail $::env(HANDOFF_SDC)]
if {[llength $faults]} {
  puts "CHECK handoff_sdc/$name: FAIL [llength $faults] warnings or errors reading $sdc on [file tail $::env(HANDOFF_NETLIST)] (none)"
  foreach line [lrange $faults 0 9] {
    puts "  $line"
  }
  exit 1
}
puts "CHECK handoff_sdc/$name: PASS 0 warnings or errors reading $sdc on [file tail $::env(HANDOFF_NETLIST)] (none)"
