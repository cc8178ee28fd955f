# ==============================================================================
# clock.tcl : top clock tree finish and repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree cells
# ------------------------------------------------------------------------------
# Every buffer added here is of the tree's own type.
proc place_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# ------------------------------------------------------------------------------
# ROB SRAM clock pins on the register tree
# ------------------------------------------------------------------------------
# Each SRAM clock pin is driven by its own buffer from the tree net that
# feeds the nearest clock gate of its reorder buffer, so that it arrives with
# the gates' registers and not ahead of them on the macro tree.
set block [ord::get_db_block]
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

  lassign [[$best getInst] getLocation] gate_x gate_y
  set inst [place_buffer sram_clock_buffer_$index [expr {($gate_x + $pin_x) / 2}] [expr {($gate_y + $pin_y) / 2}]]
  set buffered [clock_net sram_clock_$index]
  [$inst findITerm A] connect $tree_net
  [$inst findITerm Y] connect $buffered
  $clock_pin connect $buffered
  incr index
}
global_connect
detailed_placement
utl::info FLW 1085 "clock: [llength $::sram_clock_pins] ROB SRAM clock pins on the register tree through BUFx12_ASAP7_75t_L"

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
# Slice trunk
# ------------------------------------------------------------------------------
# A buffer beside the port drives the top's tree and one buffer at the centre
# of the four slice clock pins, which are equally far from it.
set port_net  [[$block findBTerm core_clk] getNet]
set top_loads [$port_net getITerms]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry [place_buffer core_clock_entry [expr {[$port_box xMax] + 2000}] [$port_box yMin]]
set entry_net [clock_net core_clock_entry_net]
[$entry findITerm A] connect $port_net
[$entry findITerm Y] connect $entry_net
foreach iterm $top_loads {
  $iterm disconnect
  $iterm connect $entry_net
}

set pin_x 0
set pin_y 0
foreach clock_pin $::slice_clock_pins {
  lassign [$clock_pin getAvgXY] found x y
  incr pin_x $x
  incr pin_y $y
}
set count    [llength $::slice_clock_pins]
set center_x [expr {$pin_x / $count}]
set center_y [expr {$pin_y / $count}]
set slice_root [place_buffer slice_clock_root $center_x $center_y]
set slice_net  [clock_net slice_clock]
[$slice_root findITerm A] connect $entry_net
[$slice_root findITerm Y] connect $slice_net

# Each slice pin gets a driver in the channel beside it. The global router
# takes a net that reaches a slice clock pin for a leaf and gives it the
# signal layers, so only these short nets touch the pins and the long ones
# keep to the clock layers.
set index 0
foreach clock_pin $::slice_clock_pins {
  lassign [$clock_pin getAvgXY] found x y
  set driver  [place_buffer slice_clock_driver_$index $x [expr {($y + $center_y) / 2}]]
  set pin_net [clock_net slice_clock_$index]
  [$driver findITerm A] connect $slice_net
  [$driver findITerm Y] connect $pin_net
  $clock_pin connect $pin_net
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
utl::info FLW 1093 "clock: slice trunk from [$entry getName] through [$slice_root getName] to $count slice clock pins"

# ------------------------------------------------------------------------------
# Top tree and cfg_clk delayed to the slices
# ------------------------------------------------------------------------------
# The slices' registers arrive at their pin's time plus the latency inside
# the slice, which the slow view gives as its clock tree path range. The
# top's registers, and those of cfg_clk, are brought to the middle of that
# range by a chain of buffers at the root of their tree. Buffers of the
# tree's own type scale alike across corners.
proc view_clock_latency {} {
  set handle [open $::env(SLICE_VIEWS)/amo_slice_slow.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      utl::error FLW 1094 "clock: no $kind in the slow slice view"
    }
    lappend values $value
  }
  return $values
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_memory] || [get_name $cell] eq "amo_slice"} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc delay_root {net_name stages prefix} {
  set block [ord::get_db_block]
  set net   [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "slice_clock_root"} {
      lappend loads $iterm
    }
  }
  lassign [[lindex $loads 0] getAvgXY] found chain_x chain_y
  set previous $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [place_buffer ${prefix}_$stage $chain_x $chain_y]
    set next [clock_net ${prefix}_net_$stage]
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
}

lassign [view_clock_latency] slice_earliest slice_latest
set pin_arrival 0.0
foreach clock_pin $::slice_clock_pins {
  set pin_arrival [expr {$pin_arrival + [get_property [get_pins [[$clock_pin getInst] getName]/core_clk] arrival_max_rise]}]
}
set target [expr {$pin_arrival / $count + ($slice_earliest + $slice_latest) / 2.0}]

set stage_delay 24.0
foreach {clock net_name prefix} {core_clk core_clock_entry_net core_clk_balance cfg_clk "" cfg_clk_balance} {
  if {$net_name eq ""} {
    set net_name [[[$block findBTerm $clock] getNet] getName]
  }
  set before [mean_register_arrival $clock]
  set stages [expr {int(round(($target - $before) / $stage_delay))}]
  if {$stages > 0} {
    delay_root $net_name $stages $prefix
  }
  utl::info FLW 1086 "clock: $clock registers at [format %.1f $before] ps, target [format %.1f $target] ps,\
    $stages balance buffers, now [format %.1f [mean_register_arrival $clock]] ps"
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
