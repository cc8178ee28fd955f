# ==============================================================================
# clock.tcl : slice clock tree finish and repair
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clock pins back on their gated nets
# ------------------------------------------------------------------------------
# The SRAM clock pin loads its gate with about 25 fF, which an ICGx1 drives
# with a slew near 400 ps. Each pin gets a buffer halfway from its gate.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry clock_pin net
  set gate [[$net getFirstOutput] getInst]
  lassign [$gate getLocation] gate_x gate_y
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set inst [odb::dbInst_create $block $buffer sram_clock_buffer_$index]
  $inst setLocation [expr {($gate_x + $pin_x) / 2}] [expr {($gate_y + $pin_y) / 2}]
  $inst setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block sram_clock_$index]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $buffered
  $clock_pin connect $buffered
  incr index
}
global_connect
detailed_placement
utl::info FLW 987 "clock: [llength $::sram_clock_pins] SRAM clock pins reconnected through [$buffer getName]"

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# SDC_FILE is no longer set in this stage, so the path comes under a name of
# its own.
source [file join $::env(FLOW_LIB) built_tree.tcl]
read_built_tree_sdc $::env(SLICE_FUNC_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Leaf branches balanced after the gates
# ------------------------------------------------------------------------------
# The trunk has no delay buffers. A gate whose registers are more than the
# window ahead of the latest gets buffers between it and its leaf tree, which
# are leaf cells.
source [file join $::env(FLOW_LIB) clock_balance.tcl]
balance_gate_branches core_clk $::env(TRUNK_STAGE_DELAY) leaf_delay $::env(TRUNK_BALANCE_WINDOW)
report_built_tree

# ------------------------------------------------------------------------------
# Repair and legalize
# ------------------------------------------------------------------------------
source [file join $::env(FLOW_LIB) hold_cells.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

source [file join $::env(FLOW_LIB) placed_report.tcl]
report_placed_timing
