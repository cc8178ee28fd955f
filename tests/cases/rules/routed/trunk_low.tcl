# expect: rules/amo_slice/trunk_layers
# env: CHECK_LEVEL=amo_slice
# The clock port's net takes a serpentine detour on M2 over the whole core.
set block [ord::get_db_block]
set net [[$block findBTerm core_clk] getNet]
set layer [[[ord::get_db] getTech] findLayer M2]
set core [$block getCoreArea]
set encoder [odb::dbWireEncoder]
if {[$net getWire] eq "NULL"} {
  odb::dbWire_create $net
  $encoder begin [$net getWire]
} else {
  $encoder append [$net getWire]
}
$encoder newPath $layer ROUTED
set step [expr {[$core dy] / 8}]
set y [$core yMin]
$encoder addPoint [$core xMin] $y
for {set row 0} {$row < 8} {incr row} {
  set x [expr {$row % 2 ? [$core xMin] : [$core xMax]}]
  $encoder addPoint $x $y
  set y [expr {$y + $step}]
  $encoder addPoint $x $y
}
$encoder end
