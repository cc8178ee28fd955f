# ==============================================================================
# clock_pre.tcl : slice settings before the clock tree
# ==============================================================================

source [file join $::env(FLOW_LIB) padding.tcl]
source [file join $::env(FLOW_LIB) hold_cells.tcl]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder gives macro clock pins a tree of their own, which arrives
# far from the registers' tree. The pins are taken off before the build and
# put back on their gated nets after it, so they are timed as the registers'
# neighbours.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    utl::error FLW 985 "clock_pre: [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list $clock_pin [$clock_pin getNet]]
  $clock_pin disconnect
}
utl::info FLW 986 "clock_pre: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
