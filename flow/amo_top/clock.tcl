# ==============================================================================
# clock.tcl : top clock tree finish and repair
# ==============================================================================

# ------------------------------------------------------------------------------
# ROB SRAM clock pins on the register tree
# ------------------------------------------------------------------------------
# Each SRAM clock pin is driven by its own buffer from the tree net that
# feeds the nearest clock gate of its reorder buffer, so that it arrives with
# the gates' registers and not ahead of them on the macro tree.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry clock_pin port_net
  set sram [$clock_pin getInst]
  set rob  [lindex [split [$sram getName] /] 0]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set best ""
  set best_distance ""
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]] || ![string match "$rob/*" [$inst getName]]} {
      continue
    }
    set gate_clock [$inst findITerm CLK]
    lassign [$inst getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $gate_clock
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1084 "clock: no clock gate of $rob for [$sram getName]"
  }
  set tree_net [$best getNet]

  set inst [odb::dbInst_create $block $buffer sram_clock_buffer_$index]
  lassign [[$best getInst] getLocation] gate_x gate_y
  $inst setLocation [expr {($gate_x + $pin_x) / 2}] [expr {($gate_y + $pin_y) / 2}]
  $inst setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block sram_clock_$index]
  $buffered setSigType CLOCK
  [$inst findITerm A] connect $tree_net
  [$inst findITerm Y] connect $buffered
  $clock_pin connect $buffered
  incr index
}
global_connect
detailed_placement
utl::info FLW 1085 "clock: [llength $::sram_clock_pins] ROB SRAM clock pins on the register tree through [$buffer getName]"

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which exists
# only now. SDC_FILE is no longer set in this stage, so the path comes under
# a name of its own.
source [file join $::env(FLOW_LIB) clock_gate_constants.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ------------------------------------------------------------------------------
# cfg_clk delayed to the insertion of core_clk
# ------------------------------------------------------------------------------
# The tree builder balances each clock alone, and core_clk carries the delay
# that matches it to the slices' internal latency. A chain of root buffers at
# the cfg_clk port brings its registers to the mean arrival of core_clk at
# the slow corner, so paths between the two clocks see no more than the
# block's skew. Buffers of the tree's own type scale alike across corners.
set core_mean [mean_clock_arrival core_clk slow]
set cfg_mean  [mean_clock_arrival cfg_clk slow]
set stage_delay 24.0
set stages [expr {int(round(($core_mean - $cfg_mean) / $stage_delay))}]
utl::info FLW 1086 "clock: mean arrival at slow, core_clk [format %.1f $core_mean] ps,\
  cfg_clk [format %.1f $cfg_mean] ps, $stages balance buffers on cfg_clk"

if {$stages > 0} {
  set port_net [[$block findBTerm cfg_clk] getNet]
  set loads [$port_net getITerms]
  lassign [[lindex $loads 0] getAvgXY] found chain_x chain_y
  set previous $port_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [odb::dbInst_create $block $buffer cfg_clk_balance_$stage]
    $inst setLocation $chain_x $chain_y
    $inst setPlacementStatus PLACED
    set next [odb::dbNet_create $block cfg_clk_balance_$stage]
    $next setSigType CLOCK
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $next
    set previous $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 1087 "clock: cfg_clk mean arrival at slow now [format %.1f [mean_clock_arrival cfg_clk slow]] ps"
}
report_clock_latency -include_internal_latency

# ------------------------------------------------------------------------------
# Repair and legalize
# ------------------------------------------------------------------------------
# Setup is repaired with the static test inputs at 0, as the functional mode
# is timed, so that the scan enable tree is not sized for a path that never
# switches at speed. Hold is repaired with them free, so that the shift paths
# get their buffers too.
source [file join $::env(FLOW_LIB) hold_cells.tcl]
set static_inputs [get_ports {test_mode scan_en}]
set_case_analysis 0 $static_inputs
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
unset_case_analysis $static_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_design_area
