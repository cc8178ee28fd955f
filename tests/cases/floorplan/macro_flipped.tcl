# Case: the first SRAM is turned so that its pins face the core edge.
# expect: macro_orientation
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro $inst; break }
}
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation [$box xMin] [$box yMin]
$macro setPlacementStatus FIRM
