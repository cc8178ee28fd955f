# Case: every data input edge is twice its budget, which takes the top's port
# buffers, or the slice's first cells, over their limits.
# expect: eco_slew
# env: ECO_CHECK_MODE=shift ECO_CHECK_CORNER=slow
set constraints [file join [file dirname [file normalize [info script]]] .. .. .. constraints]
source [file join $constraints $::env(DESIGN_NAME)_shift.sdc]
source [file join $constraints input_edge.tcl]
foreach port [all_inputs -no_clocks] {
  if {$::env(DESIGN_NAME) eq "amo_slice"} {
    set edge $slice_input_edge
  } else {
    set edge [top_input_edge [get_full_name $port]]
  }
  if {$edge ne ""} {
    set_input_transition -max [expr {2 * $edge}] $port
  }
}
