# ==============================================================================
# check_slvt.tcl : share of SLVT instances in one level
# ==============================================================================
source [file join [file dirname [info script]] check_common.tcl]

set level      [check_env CHECK_LEVEL]
set limit_pct  32.0
set block      [check_load slvt/$level [check_env CHECK_ODB]]

# ------------------------------------------------------------------------------
# Count logic cells by threshold voltage
# ------------------------------------------------------------------------------
# Taps, fill and decap carry no logic and are left out of both counts.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[check_master_kind $master] ne "cell"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# Hardened blocks in this level, for the block total
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "amo_slice"} {
    lappend blocks [$inst getName]
  }
}

if {$cells == 0} {
  check slvt/$level false "no logic cells in [file tail $::env(CHECK_ODB)]" "at most $limit_pct%"
  check_finish
}
set share [expr {100.0 * $slvt / $cells}]
check slvt/$level [expr {$share <= $limit_pct}] \
  "[format %.1f $share]% ($slvt of $cells instances)" "at most $limit_pct%"
check_count slvt $level $slvt $cells
check_count instances $level amo_slice [llength $blocks]
check_finish
