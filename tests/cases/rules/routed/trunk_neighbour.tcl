# expect: rules/amo_slice/trunk_spacing
# env: CHECK_LEVEL=amo_slice
# A 1 um wire of ctl_clear on the M5 track beside the clock port's longest M5
# trunk segment, at single spacing.
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M5]
set trunk [[$block findBTerm core_clk] getNet]

set decoder  [odb::dbWireDecoder]
set longest  {}
set previous {}
$decoder begin [$trunk getWire]
while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
  if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
    set previous {}
  } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
    set point [lrange [$decoder getPoint] 0 1]
    if {[llength $previous] && [[$decoder getLayer] getName] eq "M5"} {
      set length [expr {abs([lindex $point 1] - [lindex $previous 1])}]
      if {![llength $longest] || $length > [lindex $longest 0]} {
        set longest [list $length [lindex $point 0] [expr {([lindex $point 1] + [lindex $previous 1]) / 2}]]
      }
    }
    set previous $point
  }
}

lassign $longest length x y
set x    [expr {$x + [$layer getPitch]}]
set half [expr {[$block getDbUnitsPerMicron] / 2}]
set net  [[$block findBTerm ctl_clear] getNet]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x [expr {$y - $half}]
$encoder addPoint $x [expr {$y + $half}]
$encoder end
