# Case: the VDD supply pin of the slice is deleted.
# expect: grid_VDD
set block [ord::get_db_block]
odb::dbBTerm_destroy [$block findBTerm VDD]
