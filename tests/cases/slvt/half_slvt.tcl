# expect: slvt/amo_slice
# env: CHECK_LEVEL=amo_slice
# Every second logic cell is swapped to its SLVT twin, about half of them.
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  if {[incr index] % 2} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
