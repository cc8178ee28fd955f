# Case: the power pin of one buffer is left open.
# expect: supply_pins_connected
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} { break }
}
[$inst findITerm VDD] disconnect
