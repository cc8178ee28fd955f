# ==============================================================================
# netlist.tcl : netlist edits of the top before the floorplan
# ==============================================================================

source [file join $::env(FLOW_LIB) scan_swap.tcl]
source [file join $::env(FLOW_LIB) clock_gate_constants.tcl]
