# expect: utilization/amo_top/aspect
# env: CHECK_LEVEL=amo_top
# The die is stretched east to 330 um, an aspect near 1.36.
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + 330 * [$block getDbUnitsPerMicron]}] [$die yMax]]
