# ==============================================================================
# resize_post.tcl : repeaters on long top nets, then supplies
# ==============================================================================
# Long nets along the channels are routed on M3, where the extracted slew at
# the far end came out up to 60% above the estimates (a port buffer 137 um
# from u_slice2/scan_in[3]: 247 ps estimated, 396 ps routed), so repair saw
# no violation there. Repeaters hold every top wire to TOP_MAX_WIRE_LENGTH.
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -verbose

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# The repeaters replace the port buffer of a long input net, and the placer
# takes a port buffer to its loads, so the first cell of an input was up to
# 124 um from its pin. A 300 ps input edge reached 358 ps over 60 um. Each
# data input whose nearest load lies farther than this, in um, gets a buffer
# beside its pin.
set reach 10.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest <= $reach} {
    continue
  }
  set index [llength $port_buffers]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name port_input_buffer_$index -net_name port_input_$index
  lappend port_buffers "[$bterm getName] ([format %.1f $nearest] um)"
}
utl::info FLW 1064 "resize: [llength $port_buffers] input ports buffered beside their pins:\
  [lrange $port_buffers 0 9]"

source [file join $::env(FLOW_LIB) supplies.tcl]
