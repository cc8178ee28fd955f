# Case: the clock pin is put back on M5, off the block's trunk layers.
# expect: pin_sides
set block [ord::get_db_block]
set bpin  [lindex [[$block findBTerm core_clk] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set x_low [$box xMin]
set y_low [$box yMin]
odb::dbBox_destroy $box
$bpin setPlacementStatus NONE
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M5] $x_low $y_low [expr {$x_low + 24}] [expr {$y_low + 192}]
$bpin setPlacementStatus FIRM
