# ==============================================================================
# input_edge.tcl : input edge budgets of both levels
# ==============================================================================
# Units are those of the ASAP7 Liberty: ps.

# The top must deliver every slice data input within this edge, and the
# slice views carry it as the transition limit of their input pins. It stays
# below the kit's 320 ps so that the short wire from a slice pin to its first
# cell cannot take that cell off its tables.
set slice_input_edge 300

# The transition limit on the top views' input pins, for the chip.
set top_input_edge   300
