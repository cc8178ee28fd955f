# expect: rules/amo_slice/padding
# env: CHECK_LEVEL=amo_slice
# The right neighbour of one padded flip-flop is moved against it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
    break
  }
}
set box [$inst getBBox]
set nearest ""
foreach other [$block getInsts] {
  set other_box [$other getBBox]
  if {$other ne $inst && [$other_box yMin] == [$box yMin] && [$other_box xMin] >= [$box xMax] &&
      [[$other getMaster] getType] eq "CORE" &&
      ($nearest eq "" || [$other_box xMin] < [[$nearest getBBox] xMin])} {
    set nearest $other
  }
}
$nearest setPlacementStatus PLACED
$nearest setLocation [$box xMax] [[$nearest getBBox] yMin]
