# Case: the edges at the slice inputs are twice the budget, which takes the
# slice's first cells, or at the top the slice view pins, over their limits.
# expect: eco_slew
# env: ECO_CHECK_MODE=func ECO_CHECK_CORNER=slow
set constraints [file join [file dirname [file normalize [info script]]] .. .. .. constraints]
source [file join $constraints $::env(DESIGN_NAME)_func.sdc]
source [file join $constraints input_edge.tcl]
if {$::env(DESIGN_NAME) eq "amo_slice"} {
  set_input_transition -max [expr {2 * $slice_input_edge}] [all_inputs -no_clocks]
} else {
  set_assigned_transition [expr {2 * $slice_input_edge}] [get_pins u_slice*/scan_in*]
}
