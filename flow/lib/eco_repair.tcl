# ==============================================================================
# eco_repair.tcl : repair steps of the ECO on a routed database
# ==============================================================================

# ------------------------------------------------------------------------------
# Load
# ------------------------------------------------------------------------------
# Every corner of the flow gets the routed SPEF of its own, so that hold at the
# fast corner and the clock pin slews are read as sign-off reads them.
proc eco_load {odb spef sdc} {
  source $::env(PLATFORM_TCL)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  source [file join $::env(FLOW_LIB) wire_rc.tcl]
  source $::env(FASTROUTE_TCL)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  source [file join $::env(FLOW_LIB) built_tree.tcl]
  read_built_tree_sdc $sdc

  source [file join $::env(FLOW_LIB) hold_cells.tcl]
  set_dont_use $::env(DONT_USE_CELLS)
}

# A routed level read for routing alone, in a session after the ECO's own.
proc eco_load_routed {odb} {
  source $::env(PLATFORM_TCL)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  source [file join $::env(FLOW_LIB) wire_rc.tcl]
  source $::env(FASTROUTE_TCL)
}

# The static inputs named are held at 0 for the report alone.
proc eco_report {label {static_inputs {}}} {
  if {[llength $static_inputs]} {
    set_case_analysis 0 [get_ports $static_inputs]
  }
  utl::info FLW 1201 "eco $label: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  if {[llength $static_inputs]} {
    unset_case_analysis [get_ports $static_inputs]
  }
}

# 1 when hold is under the margin or a leaf is slow, or where static inputs
# are named, when setup with them at 0 is negative.
proc eco_needed {margin slow_leaves {static_inputs {}}} {
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  set setup 0
  if {[llength $static_inputs]} {
    set_case_analysis 0 [get_ports $static_inputs]
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    unset_case_analysis [get_ports $static_inputs]
  }
  return [expr {$hold < $margin || [llength $slow_leaves] || $setup < 0}]
}

# A level with nothing to repair is written as it was read, and the session
# ends there.
proc eco_write_unchanged_unless_needed {slow_leaves {static_inputs {}}} {
  if {[eco_needed $::env(ECO_HOLD_MARGIN) $slow_leaves $static_inputs]} {
    return
  }
  utl::info FLW 1227 "eco: hold above $::env(ECO_HOLD_MARGIN) ps and no clock pin above\
    $::env(ECO_CLOCK_SLEW) ps, $::env(DESIGN_NAME) is written unchanged"
  eco_write
  exit
}

proc eco_write {} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
}

# ------------------------------------------------------------------------------
# Opening
# ------------------------------------------------------------------------------
# Loads and reports the routed level, and ends the session where nothing
# needs repair. Otherwise the fillers come out and incremental global routing
# starts. Returns the count of M6 obstructions, the slow leaves, and the
# cells and nets before the repair.
proc eco_open {sdc {static_inputs {}}} {
  eco_load $::env(ECO_ODB) $::env(ECO_SPEF) $sdc
  set bands [eco_obstructions M6]
  if {!$bands} {
    utl::error FLW 1221 "eco: no M6 routing obstruction in $::env(ECO_ODB)"
  }
  eco_report before $static_inputs

  set slow_leaves [eco_slow_leaves $::env(ECO_CLOCK_SLEW)]
  eco_write_unchanged_unless_needed $slow_leaves $static_inputs

  remove_fillers
  set cells [eco_cells]
  set nets  [eco_nets]
  global_route -start_incremental
  return [list $bands $slow_leaves $cells $nets]
}

# ------------------------------------------------------------------------------
# Cells and nets before the repair
# ------------------------------------------------------------------------------
# {instance {master x y}} of every instance.
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# {net {pins}} of every signal and clock net.
proc eco_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc eco_cell_changed {cells inst} {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    return 1
  }
  return [expr {[dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------
# The delay cells are free for hold repair alone. Slew repair otherwise takes
# HB1xp67 as a repeater, and one such cell drove a 60 um net at 575 ps.
proc eco_delay_cells {} {
  return [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
}

proc eco_hold_buffer {cells inst} {
  return [expr {![dict exists $cells [$inst getName]] && [regexp {(^|/)hold[0-9]+$} [$inst getName]]}]
}

# Pins and ports that a net reaches through new hold buffers, as {x y}.
proc eco_hold_loads {cells net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[eco_hold_buffer $cells $inst] && [$inst getFirstOutput] ne "NULL"} {
      lappend points {*}[eco_hold_loads $cells [[$inst getFirstOutput] getNet]]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  return $points
}

# A delay cell is weak, so with move set every new hold buffer is moved to the
# centre of the loads that it reaches and drives a short net. The old driver
# keeps the long net that it drove before.
proc eco_repair_hold {cells margin move} {
  unset_dont_use [eco_delay_cells]
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use [eco_delay_cells]
  if {!$move} {
    return 0
  }

  set moved 0
  set distance 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_hold_buffer $cells $inst] || [$inst getFirstOutput] eq "NULL"} {
      continue
    }
    set points [eco_hold_loads $cells [[$inst getFirstOutput] getNet]]
    if {![llength $points]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set master [$inst getMaster]
    set x [expr {$sum_x / [llength $points] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $points] - [$master getHeight] / 2}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {$distance + double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 1209 "eco: $moved hold buffers moved to their loads, [format %.1f $distance] um in all"
  return $moved
}

# ------------------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------------------
# Every placed cell that the repair left alone is locked, so that
# detailed_placement moves only the new and resized ones and the routing of
# the rest stays valid.
proc eco_legalize {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![eco_cell_changed $cells $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source [file join $::env(FLOW_LIB) padding.tcl]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# Wires of nets whose pins changed, or whose cells are new, resized or moved.
proc eco_destroy_changed_wires {cells nets} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set changed [expr {![dict exists $nets [$net getName]]}]
    if {!$changed} {
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins [$iterm getName]
      }
      foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
      }
      set changed [expr {[lsort $pins] ne [dict get $nets [$net getName]]}]
    }
    foreach iterm [$net getITerms] {
      if {$changed} {
        break
      }
      set changed [eco_cell_changed $cells [$iterm getInst]]
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# Signal nets of two or more pins without wires. The resizer removes the
# wires of every net that it buffers, so those are counted here and not by
# eco_destroy_changed_wires.
proc eco_unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Slow register clock pins
# ------------------------------------------------------------------------------
# A leaf whose driver stands far from its flip-flops gives them the slew of
# the long wire on the signal layers. Its flip-flops get a buffer of the
# tree's own type at their centre, fed from the leaf, so that the long net
# drives only buffer inputs and is routed on the clock layers. Where the
# leaf's centre lies near its driver but an arm of it reaches far, as on a
# slice SRAM gate's leaf whose pin 35 um out read 64.8 ps at TT, the
# flip-flops above arm_limit alone move, to a buffer at their own centre.
# Each moved pin arrives later, and at the lower limit a lone pin that read
# 48.5 ps became the slice's last arrival and broke its 80 ps skew, so
# arm_limit stands near the TT limit instead. Limits are in ps at the slow
# corner.
proc eco_slow_leaves {limit} {
  set slow_nets {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [get_property $pin slew_max] <= $limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && $net ni $slow_nets} {
      lappend slow_nets $net
    }
  }
  return $slow_nets
}

# Centre of the pins and its distance from the driver, in um.
proc eco_pin_centre {iterms driver} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {double($sum_x) / [llength $iterms] / $dbu}]
  set center_y [expr {double($sum_y) / [llength $iterms] / $dbu}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach [expr {abs($driver_x / $dbu - $center_x) + abs($driver_y / $dbu - $center_y)}]
  return [list $center_x $center_y $reach]
}

proc eco_split_leaves {slow_nets arm_limit} {
  set index 0
  foreach net $slow_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      utl::warn FLW 1203 "eco: [$net getName] has slow clock pins and no buffer driver, left alone"
      continue
    }
    set loads {}
    set slow {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
        lappend loads $iterm
        if {[get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max] > $arm_limit} {
          lappend slow $iterm
        }
      }
    }
    lassign [eco_pin_centre $loads $driver] center_x center_y reach
    if {$reach < 20.0 && [llength $slow]} {
      lassign [eco_pin_centre $slow $driver] center_x center_y reach
      set loads $slow
    }
    if {$reach < 20.0} {
      utl::warn FLW 1204 "eco: [$net getName] has slow clock pins within [format %.1f $reach] um of its driver, left alone"
      continue
    }
    set pins {}
    foreach iterm $loads {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
      -location [list $center_x $center_y] -buffer_name eco_leaf_buffer_$index -net_name eco_leaf_$index
    [[lindex $loads 0] getNet] setSigType CLOCK
    utl::info FLW 1205 "eco: [llength $loads] clock pins of [$net getName] moved to a buffer\
      [format %.1f $reach] um from its driver"
    incr index
  }
  return $index
}

# ------------------------------------------------------------------------------
# Clock trunk rule
# ------------------------------------------------------------------------------
# The rule lives in the database. Every trunk net of the given clocks must
# carry it before detailed routing, new trunk nets included, and keeps only
# its guides on the trunk layers, as in the level's own routing.
proc eco_trunk_rule {clocks layers} {
  source [file join $::env(FLOW_LIB) clock_trunk.tcl]
  set block [ord::get_db_block]
  set rule  [$block findNonDefaultRule CLOCK_TRUNK]
  if {$rule eq "NULL"} {
    utl::error FLW 1206 "eco: the database holds no CLOCK_TRUNK rule"
  }
  set assigned {}
  set trunk_count 0
  set dropped 0
  foreach clock $clocks {
    lassign [clock_trunk_split $clock] trunk_nets leaf_nets
    foreach net $trunk_nets {
      incr trunk_count
      if {[$net getNonDefaultRule] ne $rule} {
        assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
        lappend assigned [$net getName]
      }
    }
    incr dropped [clock_trunk_keep_guides $trunk_nets $layers]
  }
  utl::info FLW 1207 "eco: CLOCK_TRUNK on $trunk_count trunk nets, [llength $assigned] newly assigned\
    [lrange $assigned 0 9], $dropped guides off [join $layers /] dropped"
}

# Routing obstructions on the layer, the reserved bands among them.
proc eco_obstructions {layer_name} {
  set count 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer_name} {
      incr count
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
# Violations in a report of detailed_route.
proc eco_route_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 1208 "eco: no detailed route report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Wires of the nets in a report's violations, which are then routed again
# from their guides.
proc eco_clear_violations {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set block [ord::get_db_block]
  set cleared {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared $name
    }
  }
  return $cleared
}

# A pin without an access point (DRT-1231) can come from the old wires
# around it, on nets that the repair did not touch. The wire of the pin's net
# is removed, and a pin named in an earlier session gets the wires of every
# net of its instance removed. Violations left at the end get the wires of
# their nets removed in the same way. Either way the routing is not run again
# in this session, because the detailed router keeps its view of the design
# from one run to the next: a second run after a stop on DRT-1231 began at
# 1,264 violations and ended at 317. The error ECO RETRY asks for a new
# session instead. Returns 0 when the routing is clean.
proc eco_detailed_route {report} {
  set arguments [list -output_drc $report -verbose 1 -drc_report_iter_step 5]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  file delete $report
  sta::redirect_string_begin
  set status [catch {detailed_route {*}$arguments} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {!$status} {
    set violations [eco_route_violations $report]
    if {!$violations} {
      return 0
    }
    set cleared [eco_clear_violations $report]
    return -code error -errorcode {ECO RETRY} \
      "$violations violations left, wires of [llength $cleared] nets removed ($cleared)"
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
    utl::error FLW 1210 "eco: detailed_route stopped: $message"
  }
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ ""} $pin_name]]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 1211 "eco: DRT-1231 names $pin_name, which is not in the database"
  }
  set named_file $::env(RESULTS_DIR)/6_eco_retry.pins
  set named {}
  if {[file exists $named_file]} {
    set handle [open $named_file]
    set named [read $handle]
    close $handle
  }
  set nets [list [$iterm getNet]]
  if {$pin_name in $named} {
    set nets {}
    foreach other [[$iterm getInst] getITerms] {
      if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
        lappend nets [$other getNet]
      }
    }
  }
  set handle [open $named_file a]
  puts $handle [list $pin_name]
  close $handle
  set cleared {}
  foreach net $nets {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
  return -code error -errorcode {ECO RETRY} \
    "$pin_name has no access point, wires of [llength $cleared] nets removed ($cleared)"
}

# ------------------------------------------------------------------------------
# Routing of the changes and its proof
# ------------------------------------------------------------------------------
# Routes, repairs antennas once, and stops on any violation, unrouted net,
# antenna or change of the reserved M6 obstructions. Held nets keep their
# wiring through the routing (trunk_hold.tcl).
proc eco_route_and_verify {bands {held_nets {}} {widened {M5 M6}}} {
  source [file join $::env(FLOW_LIB) trunk_hold.tcl]
  set held [trunk_hold $held_nets $widened]
  set report $::env(REPORTS_DIR)/6_eco_drc.rpt
  set failed [catch {
    eco_detailed_route $report
    if {[check_antennas]} {
      repair_antennas
      eco_detailed_route $report
    }
  } message options]
  trunk_hold_release $held
  if {$failed} {
    if {[dict get $options -errorcode] ne {ECO RETRY}} {
      return -options $options $message
    }
    orfs_write_db $::env(RESULTS_DIR)/6_eco_retry.odb
    utl::error FLW 1223 "eco: $message, routing left to a new session on 6_eco_retry.odb"
  }
  eco_verify_routed $bands eco
}

# ------------------------------------------------------------------------------
# Routed layout verification
# ------------------------------------------------------------------------------
# Every net routed, no antenna violation and the M6 bands as before. STEP names
# the session in the messages and the antenna report (6_STEP_antennas.log).
proc eco_verify_routed {bands step} {
  if {![design_is_routed]} {
    utl::error FLW 1224 "$step: $::env(DESIGN_NAME) has unrouted nets"
  }
  if {[check_antennas -report_file $::env(REPORTS_DIR)/6_${step}_antennas.log]} {
    utl::error FLW 1225 "$step: antenna violations remain"
  }
  if {[eco_obstructions M6] != $bands} {
    utl::error FLW 1226 "$step: M6 routing obstructions changed from $bands"
  }
}

# ------------------------------------------------------------------------------
# Fill and write
# ------------------------------------------------------------------------------
proc eco_fill_and_write {} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  eco_write
}
