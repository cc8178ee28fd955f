# Case: one scan flop is put back to the plain flop it replaced.
# expect: scan_flops
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx1_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> flavour]} { break }
}
set name   [$inst getName]
set data   [[$inst findITerm D] getNet]
set clock  [[$inst findITerm CLK] getNet]
set output [[$inst findITerm QN] getNet]
lassign [$inst getLocation] x y
odb::dbInst_destroy $inst
set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_$flavour] $name]
[$plain findITerm D] connect $data
[$plain findITerm CLK] connect $clock
[$plain findITerm QN] connect $output
$plain setLocation $x $y
$plain setPlacementStatus PLACED
