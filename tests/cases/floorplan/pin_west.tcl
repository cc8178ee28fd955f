# Case: the clock pin is moved to the west edge.
# expect: pin_sides
set block [ord::get_db_block]
set die   [$block getDieArea]
set bpin  [lindex [[$block findBTerm core_clk] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
$bpin setPlacementStatus NONE
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M4] [$die xMin] 60000 192 60024
$bpin setPlacementStatus FIRM
