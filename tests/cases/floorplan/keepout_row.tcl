# Case: a row is cut into the halo west of the first SRAM's neighbour.
# expect: keepout_rows
set block [ord::get_db_block]
set row   [lindex [$block getRows] 0]
set site  [$row getSite]
set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro $inst; break }
}
set box [$macro getBBox]
odb::dbRow_create $block case_row $site [expr {[$box xMax] + 100}] [expr {[$box yMin] + 2700}] R0 HORIZONTAL 10 [$site getWidth]
