# ==============================================================================
# pin_nets.tcl : input pin nets held through hold repair
# ==============================================================================

# Hold repair put its delay cells on the nets from the input pins to the port
# buffers, where one delays every path from that input (a HB4xp67 at the pin
# of rsp1_ready took 105 ps at SS from its path into u_cfg/u_event_gate).
# These nets are held while hold is repaired, so that the buffers go behind
# the port buffers, on the branches that need them. They are released again
# before anything that reconnects them, such as the trunk's own route.
proc hold_pin_nets {held} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch $held
      incr count
    }
  }
  utl::info FLW 1065 "pin nets: $count input pin nets [expr {$held ? {held} : {released}}]"
}
