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
# build and hung on the register tree after it.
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

# ------------------------------------------------------------------------------
# Slice clock pins off the tree
# ------------------------------------------------------------------------------
# Balanced against the slices' internal latency, the tree builder put chains
# of delay buffers along the channel and reached the channel registers 290 ps
# after the slice pins. The slices get a trunk of their own in clock.tcl
# instead, and the top's tree is delayed to them at its root.
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "amo_slice"} {
    continue
  }
  set clock_pin [$inst findITerm core_clk]
  if {[$clock_pin getNet] eq "NULL"} {
    utl::error FLW 1088 "clock_pre: [$inst getName]/core_clk has no clock net"
  }
  lappend ::slice_clock_pins $clock_pin
  $clock_pin disconnect
}
if {[llength $::slice_clock_pins] != 4} {
  utl::error FLW 1089 "clock_pre: expected 4 slice clock pins, found [llength $::slice_clock_pins]"
}
utl::info FLW 1090 "clock_pre: [llength $::slice_clock_pins] slice clock pins held off the tree"
