# ==============================================================================
# global_place_post.tcl : release the channel registers, stitch scan
# ==============================================================================
# The channel registers were held during global placement only. The detailed
# placer legalizes them with the rest.

if {![info exists ::channel_register_names] || ![llength $::channel_register_names]} {
  utl::error FLW 1026 "global place: no channel registers were held"
}
set block [ord::get_db_block]
foreach name $::channel_register_names {
  [$block findInst $name] setPlacementStatus PLACED
}
utl::info FLW 1027 "global place: [llength $::channel_register_names] channel registers released"

source [file join $::env(TOP_FLOW) scan_stitch.tcl]

# ------------------------------------------------------------------------------
# Port buffers beside their pins
# ------------------------------------------------------------------------------
# Global placement takes each input's port buffer towards its loads, up to
# 124 um from the pin, and the repair after it then buffered the pin net or
# took the port buffer out. Each port buffer goes back beside its pin, an
# input without one gets one there, and the pin nets are held until global
# routing is done (route_post.tcl) and through the ECO's hold repair.
source [file join $::env(FLOW_LIB) pin_nets.tcl]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set moved 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
      ![llength [$net getITerms]]} {
    continue
  }
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu)}]
  set loads [$net getITerms]
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    $first setLocation $pin_x $pin_y
    incr moved
  } else {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name port_input_buffer_$added -net_name port_input_$added
    incr added
  }
}
utl::info FLW 1064 "global place: $moved port buffers moved beside their pins, $added added"
hold_pin_nets 1
