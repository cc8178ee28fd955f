# ==============================================================================
# check_flat_timing.tcl : setup and hold across the hierarchy
# ==============================================================================
source [file join [file dirname [info script]] check_common.tcl]

set corner  [check_env CHECK_CORNER]
set prefix  flat_timing/$corner
set sdc     [check_env CHECK_FUNC_SDC]

# ------------------------------------------------------------------------------
# Final netlists of both levels, parasitics merged by merge_spef.py
# ------------------------------------------------------------------------------
set inputs {}
foreach name {CHECK_TOP_NETLIST CHECK_SLICE_NETLIST CHECK_SPEF} {
  set path [check_env $name]
  if {![file isfile $path]} {
    check $prefix false "no [file tail $path] ($path)" "final netlists and one SPEF of both levels"
    check_finish
  }
  dict set inputs $name $path
}

# CHECK_LEFS adds the macros that only the slice holds.
set corner_libs [string toupper $corner]_LIB_FILES
foreach lib $::env($corner_libs) {
  if {![string match *amo_slice* [file tail $lib]]} {
    read_liberty $lib
  }
}
source [file join $::env(FLOW_LIB) flat_link.tcl]
flat_link [dict get $inputs CHECK_TOP_NETLIST] [dict get $inputs CHECK_SLICE_NETLIST] \
  [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]

set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_slice[0-9]+)/} [$inst getName] -> slice] && $slice ni $slices} {
    lappend slices $slice
  }
}
check $prefix/slices [expr {[llength $slices] == 4}] "[llength $slices] slice netlists linked ($slices)" "four slices"
if {![read_spef [dict get $inputs CHECK_SPEF]]} {
  check $prefix/parasitics false "read_spef stopped on [dict get $inputs CHECK_SPEF]" "a readable SPEF"
  check_finish
}

# ------------------------------------------------------------------------------
# Functional mode, propagated clocks
# ------------------------------------------------------------------------------
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
mark_tied_enables
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitic annotation
# ------------------------------------------------------------------------------
# Every driver with a load must be annotated in full. Drivers without loads,
# such as open clock-load outputs and unused SRAM outputs, carry no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
set partly {}
set section 0
foreach line [split $annotation "\n"] {
  if {[string match Found* $line]} {
    incr section
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$section == 2} {
    lappend partly $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net ""
  }
  if {![llength $net]} {
    lappend bare $name
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend bare $name
  }
}
if {[regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> unannotated partial]
    && $section == 2 && $partial == [llength $partly]} {
  check $prefix/parasitics [expr {![llength $bare] && !$partial}] \
    [string trim "[llength $bare] of $unannotated unannotated drivers with a load, $partial partly annotated\
      [join [lrange [concat $bare $partly] 0 4]]"] \
    "every loaded driver annotated in full"
} else {
  check $prefix/parasitics false "unread annotation report" "every loaded driver annotated in full"
}

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# ------------------------------------------------------------------------------
# Clock skew and insertion across the block
# ------------------------------------------------------------------------------
# Every flip-flop of the top and of the four slices, timed from its clock
# port. SRAM clock pins are sinks but no flip-flops.
set block_skew      100.0
set block_insertion {core_clk 600.0 cfg_clk 700.0}
set all_low  ""
set all_high ""
foreach clock {core_clk cfg_clk} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set origin [get_property $source arrival_max_rise]
  set low  ""
  set high ""
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      continue
    }
    set time [expr {$time - $origin}]
    set low  [expr {$low eq "" ? $time : min($low, $time)}]
    set high [expr {$high eq "" ? $time : max($high, $time)}]
    incr count
  }
  if {!$count} {
    check $prefix/$clock/skew false "no clocked flip-flop" "at most $block_skew ps"
    continue
  }
  set all_low  [expr {$all_low eq "" ? $low : min($all_low, $low)}]
  set all_high [expr {$all_high eq "" ? $high : max($all_high, $high)}]
  set limit [dict get $block_insertion $clock]
  check $prefix/$clock/skew [expr {$high - $low <= $block_skew}] \
    "[format %.1f [expr {$high - $low}]] ps over $count flip-flops" "at most $block_skew ps"
  check $prefix/$clock/insertion [expr {$high <= $limit}] \
    "[format %.1f $high] ps, earliest [format %.1f $low] ps" "at most $limit ps"
}
if {$all_low ne ""} {
  check $prefix/both_clocks/skew [expr {$all_high - $all_low <= $block_skew}] \
    "[format %.1f [expr {$all_high - $all_low}]] ps between the earliest and the latest flip-flop of either clock" \
    "at most $block_skew ps"
}

foreach {item slack} [list setup $setup hold $hold] {
  if {abs($slack) > 1e9} {
    check $prefix/$item false "no constrained path ($slack)" "at least 0 ps"
    continue
  }
  check $prefix/$item [expr {$slack >= 0}] "[format %.1f $slack] ps" "at least 0 ps"
}
check_finish
