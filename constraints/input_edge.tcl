# ==============================================================================
# input_edge.tcl : input edge budgets of both levels
# ==============================================================================
# Units are those of the ASAP7 Liberty: ps.

# The top must deliver every slice data input within this edge, and the
# slice views carry it as the transition limit of their input pins. It stays
# below the kit's 320 ps so that the short wire from a slice pin to its first
# cell cannot take that cell off its tables.
set slice_input_edge 300

# ------------------------------------------------------------------------------
# Edges at the top's inputs, by interface
# ------------------------------------------------------------------------------
# The adjacent packet pipeline drives requests and responses from its own
# output stage, within about 50 um of the pin. The configuration hub is
# distant, so AXI4-Lite arrives through repeaters up to 90 um apart, as do
# the test inputs and resets from the chip's test and reset controllers.
# Each pattern names input ports only. The first match of a port counts.
set top_input_edges {
  {req0_* req1_* rsp0_* rsp1_*}   150
  axil_*                          300
  {test_mode scan_en scan_in*}    300
  {core_rst_n cfg_rst_n}          300
}

# The edge of the first pair of a list like the one above whose patterns
# match the name, or "" where none does.
proc input_edge_of {edges name} {
  foreach {patterns edge} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

# The edge of one top input port, or "" for a port outside every interface,
# such as a clock.
proc top_input_edge {port} {
  return [input_edge_of $::top_input_edges $port]
}

# Sets each interface's edge on the top's data inputs, at max only.
proc set_top_input_edges {} {
  foreach port [get_ports -filter "direction == input" *] {
    set edge [top_input_edge [get_full_name $port]]
    if {$edge ne ""} {
      set_input_transition -max $edge $port
    }
  }
}
