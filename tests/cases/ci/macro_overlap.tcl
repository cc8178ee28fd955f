# Case: the second SRAM is moved onto the first.
# expect: macros_legal
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list [$inst getName] $inst] }
}
set macros [lsort -dictionary -index 0 $macros]
set first  [lindex $macros 0 1]
set second [lindex $macros 1 1]
$second setPlacementStatus PLACED
$second setLocation [expr {[[$first getBBox] xMin] + 4000}] [[$first getBBox] yMin]
$second setPlacementStatus FIRM
