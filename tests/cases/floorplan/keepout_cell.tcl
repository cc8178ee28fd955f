# Case: a placed buffer is moved to touch an SRAM.
# expect: keepout_cells
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro $inst; break }
}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} { set cell $inst; break }
}
set box [$macro getBBox]
$cell setLocation [expr {[$box xMax] + 54}] [expr {[$box yMin] + 2700}]
