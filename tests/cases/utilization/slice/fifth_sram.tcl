# expect: utilization/amo_slice
# env: CHECK_LEVEL=amo_slice
# One more bank SRAM takes the slice over its utilization limit.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fakeram_256x64]
odb::dbInst_create $block $master u_extra_sram
