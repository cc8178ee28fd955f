# expect: rules/amo_slice/reserved_tracks
# env: CHECK_LEVEL=amo_slice
# A 4 um signal wire on the centre track of the first reserved M6 band.
source $::env(FLOW_LIB)/reserved_band.tcl
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M6]
lassign [lindex [reserved_band_spans] 0] low high
set y [expr {($low + $high) / 2}]
set x [expr {[[$block getDieArea] xMin] + 2 * [$block getDbUnitsPerMicron]}]
set net ""
foreach candidate [$block getNets] {
  if {[$candidate getSigType] eq "SIGNAL" && [llength [$candidate getITerms]] > 1} {
    set net $candidate
    if {[$net getWire] ne "NULL"} {
      break
    }
  }
}
set encoder [odb::dbWireEncoder]
if {[$net getWire] eq "NULL"} {
  odb::dbWire_create $net
  $encoder begin [$net getWire]
} else {
  $encoder append [$net getWire]
}
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 4 * [$block getDbUnitsPerMicron]}] $y
$encoder end
