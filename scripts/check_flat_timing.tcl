# ==============================================================================
# check_flat_timing.tcl : setup and hold across the hierarchy
# ==============================================================================
source [file join [file dirname [info script]] check_common.tcl]

set corner  [check_env CHECK_CORNER]
set prefix  flat_timing/$corner
set sdc     [check_env CHECK_FUNC_SDC]

# ------------------------------------------------------------------------------
# Final netlists and parasitics of both levels
# ------------------------------------------------------------------------------
set inputs {}
foreach name {CHECK_TOP_NETLIST CHECK_SLICE_NETLIST CHECK_TOP_SPEF CHECK_SLICE_SPEF} {
  set path [check_env $name]
  if {![file isfile $path]} {
    check $prefix false "not routed, no [file tail $path] ($path)" "a final netlist and SPEF at each level"
    check_finish
  }
  dict set inputs $name $path
}

# The slice enters as its netlist, so its abstract and Liberty view stay out.
# CHECK_LEFS adds the macros that only the slice holds.
set extra_lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]
read_lef $::env(TECH_LEF)
foreach lef [lsort -unique [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $extra_lefs]] {
  if {![string match *amo_slice* [file tail $lef]]} {
    read_lef $lef
  }
}
set corner_libs [string toupper $corner]_LIB_FILES
foreach lib $::env($corner_libs) {
  if {![string match *amo_slice* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_verilog [dict get $inputs CHECK_SLICE_NETLIST]
read_verilog [dict get $inputs CHECK_TOP_NETLIST]
link_design -hier amo_top

set block [ord::get_db_block]
read_spef [dict get $inputs CHECK_TOP_SPEF]
set slices {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_slice[0-9]+)/} [$inst getName] -> slice] && $slice ni $slices} {
    lappend slices $slice
  }
}
foreach slice [lsort $slices] {
  read_spef -path $slice [dict get $inputs CHECK_SLICE_SPEF]
}
check $prefix/slices [expr {[llength $slices] == 4}] "[llength $slices] slice netlists linked ($slices)" "four slices"

# ------------------------------------------------------------------------------
# Functional mode, propagated clocks
# ------------------------------------------------------------------------------
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
check_tied_gates
set_propagated_clock [all_clocks]

# Drivers of nets without loads, such as open clock-load outputs, carry no
# parasitics and do not count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# Unannotated drivers count only where they drive a load. A partly annotated
# driver is expected where its net crosses a slice edge, since each level's
# SPEF holds its own side of such a net and the timer keeps one of them, and
# counts as a fault where every gap lies in the driver's own level.
set bare {}
set inner {}
set gaps {}
set section 0
set driver ""
proc slice_of {name} {
  return [expr {[regexp {^(u_slice[0-9]+)/} $name -> slice] ? $slice : ""}]
}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match Found* $name]} {
    incr section
    continue
  }
  if {$name eq ""} {
    continue
  }
  if {$section == 1 && ![string match "  *" $line]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      set needed 2
    } else {
      set net [get_nets -quiet $name]
      set needed 1
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] >= $needed} {
      lappend bare $name
    }
  } elseif {$section == 2} {
    if {![string match "  *" $line]} {
      set driver $name
      dict set gaps $driver {}
    } else {
      dict lappend gaps $driver [slice_of $name]
    }
  }
}
dict for {name levels} $gaps {
  if {[lsearch -exact -not $levels [slice_of $name]] < 0} {
    lappend inner $name
  }
}
if {[regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> unannotated partial]} {
  check $prefix/parasitics [expr {![llength $bare] && ![llength $inner]}] \
    [string trim "[llength $bare] loaded drivers without parasitics, [llength $inner] of $partial partly annotated drivers with a gap inside one level [lrange [concat $bare $inner] 0 4]"] \
    "every loaded net annotated, across slice edges by both levels' SPEF"
} else {
  check $prefix/parasitics false "unread annotation report" "every loaded net annotated"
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
