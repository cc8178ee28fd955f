# Case: a scan flop is pushed against its left neighbour.
# expect: padding_cells
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x $inst]
}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    set inst [lindex $cells $i 1]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set left [lindex $cells [expr {$i - 1}] 1]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[lindex [$left getLocation] 0] + [[$left getMaster] getWidth]}] $y
      return
    }
  }
}
