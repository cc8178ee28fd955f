# ==============================================================================
# clock_pre.tcl : top settings before the clock tree
# ==============================================================================

source [file join $::env(FLOW_LIB) padding.tcl]
source [file join $::env(FLOW_LIB) hold_cells.tcl]
source [file join $::env(FLOW_LIB) wire_rc.tcl]

# ------------------------------------------------------------------------------
# ROB SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder puts SRAMs and slices on one macro tree, which arrives far
# from the registers' tree. The SRAM clock pins are taken off before the
# build and hung on the register tree after it. The slices stay on the tree,
# which balances them by the clock latency that their views state.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin_name {wclk rclk} {
    set clock_pin [$inst findITerm $pin_name]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      utl::error FLW 1081 "clock_pre: [$inst getName]/$pin_name has no clock net"
    }
    lappend ::sram_clock_pins [list $clock_pin [$clock_pin getNet]]
    $clock_pin disconnect
  }
}
if {[llength $::sram_clock_pins] != 4} {
  utl::error FLW 1082 "clock_pre: expected 4 ROB SRAM clock pins, found [llength $::sram_clock_pins]"
}
utl::info FLW 1083 "clock_pre: [llength $::sram_clock_pins] ROB SRAM clock pins held off the tree"
