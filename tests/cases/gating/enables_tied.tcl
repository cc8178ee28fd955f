# expect: gating/amo_slice
# env: CHECK_LEVEL=amo_slice
# Every clock gate's enable is tied high, so no flip-flop counts as gated.
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] u_case_tie]
set one [odb::dbNet_create $block case_one]
[$tie findITerm H] connect $one
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm ENA]
    $enable disconnect
    $enable connect $one
  }
}
