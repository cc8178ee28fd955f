# Case: one reserved-band blockage is removed.
# expect: reserved_band
set block [ord::get_db_block]
set obstruction [lindex [$block getObstructions] 10]
odb::dbObstruction_destroy $obstruction
