# ==============================================================================
# clock_pre.tcl : slice settings before the clock tree
# ==============================================================================

source [file join $::env(FLOW_LIB) padding.tcl]
source [file join $::env(FLOW_LIB) hold_cells.tcl]
source [file join $::env(FLOW_LIB) clock_trunk.tcl]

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

# ------------------------------------------------------------------------------
# Leaf trees only
# ------------------------------------------------------------------------------
# The trunk down to the leaf gates is built at placement (trunk_place.tcl).
# The tree builder is given only the gate outputs that clock registers, or it
# would buffer the trunk again.
set leaf_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![clock_trunk_gate $inst]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![clock_trunk_gate $load] && ![clock_trunk_repeater $load]} {
      lappend leaf_nets [$net getName]
      break
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $leaf_nets " "]]]
utl::info FLW 1107 "clock_pre: tree built on [llength $leaf_nets] leaf nets"
