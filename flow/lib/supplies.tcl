# ==============================================================================
# supplies.tcl : connect the supply pins of new cells
# ==============================================================================
# Buffers from timing-driven placement and repair arrive with their supply
# pins open. The connection rules of the power grid are kept in the database.

global_connect
