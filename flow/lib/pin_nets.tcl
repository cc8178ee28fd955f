# ==============================================================================
# pin_nets.tcl : input pin nets held against repair
# ==============================================================================

# Repair removed port buffers and put delay cells on the nets from the input
# pins to them. At a pin a 300 ps input edge then met a long wire (358 ps at a
# repeater 60 um out), and a delay cell ahead of a port buffer delayed every
# path from that input. Held nets are left as they are. They are released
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
