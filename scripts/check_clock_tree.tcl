# ==============================================================================
# check_clock_tree.tcl : skew and insertion delay at one corner
# ==============================================================================
source [file join [file dirname [info script]] check_common.tcl]

set level   [check_env CHECK_LEVEL]
set corner  [check_env CHECK_CORNER]

# Limits in ps
set slice_skew       80.0
set slice_insertion  600.0

set prefix clock_tree/$level/$corner
set block  [check_load $prefix [check_env CHECK_ODB]]

# ------------------------------------------------------------------------------
# The tree must exist and be routed
# ------------------------------------------------------------------------------
# A built tree has buffers between a clock port and its gates and registers.
proc tree_buffers {net depth} {
  set count 0
  if {$net eq "NULL" || $depth > 64} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      incr count
    } elseif {![regexp {^ICG} $name]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        incr count [tree_buffers [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $count
}

set buffers 0
foreach port {core_clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} {
    incr buffers [tree_buffers [$bterm getNet] 0]
  }
}
if {$buffers == 0} {
  check $prefix false "no clock tree in [file tail $::env(CHECK_ODB)]" "a built and routed tree"
  check_finish
}
if {![check_routed $block]} {
  check $prefix false "not routed, [file tail $::env(CHECK_ODB)]" "a built and routed tree"
  check_finish
}

# The flow's SPEF beside the database, else an extraction with the
# platform's rules (5_route.odb has no SPEF)
set spef [file rootname $::env(CHECK_ODB)].spef
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
}
if {![file isfile $spef] && (![info exists ::env(RCX_RULES)] || ![file isfile $::env(RCX_RULES)])} {
  check $prefix/parasitics false "no $spef and no extraction rules" "extracted parasitics"
  check_finish
}

# ------------------------------------------------------------------------------
# One corner, extracted parasitics, propagated clocks
# ------------------------------------------------------------------------------
set corner_libs [string toupper $corner]_LIB_FILES
foreach lib $::env($corner_libs) {
  read_liberty $lib
}
# Extracted parasitics go through a SPEF file, as the flow's do, so that
# both are read the same way.
if {![file isfile $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join [pwd] [file rootname [file tail $::env(CHECK_ODB)]]_$level.spef]
  write_spef $spef
}
read_spef $spef

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [check_env CHECK_FUNC_SDC]
mark_tied_enables
set_propagated_clock [all_clocks]
# Pin arrival queries crash until the timer has run once.
report_worst_slack -max

# ------------------------------------------------------------------------------
# Arrivals at the flip-flop clock pins
# ------------------------------------------------------------------------------
# Insertion delay is the latest arrival after the clock port, and skew the
# spread of the late arrivals over every flip-flop of the clock.
proc port_arrival {clock} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set value [get_property $source arrival_max_rise]
  return [expr {[string is double -strict $value] ? $value : 0.0}]
}

# SRAM clock pins are sinks of the tree but no flip-flops, so they stay out
# of the limits and are only reported. A slice's clock pin stays out too,
# since its flip-flops are counted in the flat run.
proc flip_flop_clock_pins {args} {
  set pins {}
  foreach pin [all_registers {*}$args -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property [get_lib_cells -of_objects $cell] is_memory] &&
        ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc memory_clock_range {clock origin} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      set time [arrival $pin $origin]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  if {![llength $times]} {
    return ""
  }
  set times [lsort -real $times]
  return "; [llength $times] SRAM clock pins at [format %.1f [lindex $times 0]] to [format %.1f [lindex $times end]] ps"
}

proc arrival {pin origin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return [expr {$value - $origin}]
}

set clocked 0
foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
  set origin [port_arrival $clock]
  set low  ""
  set high ""
  set missing 0
  set pins [flip_flop_clock_pins -clock $clock]
  foreach pin $pins {
    set time [arrival $pin $origin]
    if {$time eq ""} {
      incr missing
      continue
    }
    set low  [expr {$low eq "" ? $time : min($low, $time)}]
    set high [expr {$high eq "" ? $time : max($high, $time)}]
  }
  incr clocked [llength $pins]
  if {$missing || $low eq ""} {
    check $prefix/$clock false "$missing of [llength $pins] clock pins without an arrival" "every pin clocked"
    continue
  }
  puts "LATENCY $level $clock $corner $low $high [llength $pins]"
  if {$level eq "amo_slice"} {
    check $prefix/$clock/skew [expr {$high - $low <= $slice_skew}] \
      "[format %.1f [expr {$high - $low}]] ps over [llength $pins] flip-flops[memory_clock_range $clock $origin]" \
      "at most $slice_skew ps"
    check $prefix/$clock/insertion [expr {$high <= $slice_insertion}] \
      "[format %.1f $high] ps, earliest [format %.1f $low] ps" "at most $slice_insertion ps"
  }
}
set registers [llength [flip_flop_clock_pins]]
check $prefix/clocked [expr {$registers > 0 && $clocked == $registers}] \
  "$clocked of $registers flip-flop clock pins on a clock" "every flip-flop clocked"

# The block's skew and insertion, which need the slices' own flip-flops, come
# from the flat run of check_flat_timing.tcl.

check_finish
