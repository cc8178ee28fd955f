# ==============================================================================
# slice_views.sdc : slice constraints for writing its timing views
# ==============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

# The views carry no driving cell, derate or uncertainty, since the top sets
# its own on every arc. A driving cell on the clock port would also be
# counted into every arc of the model.
create_clock -name core_clk -period 1250 [get_ports core_clk]

set data_inputs  [all_inputs -no_clocks]
set data_outputs [all_outputs]

set_input_delay  -clock core_clk 0 $data_inputs
set_output_delay -clock core_clk 0 $data_outputs

# The model's setup and hold arcs are single values, not tables of the input
# edge. Setup is taken at the slice input edge budget, which the view also
# sets as the transition limit of its input pins, and hold at an ideal edge,
# which is the early case.
source [file join [file dirname [info script]] .. .. constraints input_edge.tcl]
set_input_transition -max $slice_input_edge $data_inputs
