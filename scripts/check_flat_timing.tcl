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
set bare {}
set section 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match Found* $name]} {
    incr section
    continue
  }
  if {$name eq "" || $section != 1} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    set needed 2
  } else {
    set net [get_nets -quiet $name]
    set needed 1
  }
  # A name that cannot be looked up again counts against the check.
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] >= $needed} {
    lappend bare $name
  }
}
if {[regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> unannotated partial]} {
  check $prefix/parasitics [expr {![llength $bare] && $partial == 0}] \
    [string trim "[llength $bare] loaded drivers without parasitics, $partial partly annotated [lrange $bare 0 4]"] \
    "every loaded net annotated"
} else {
  check $prefix/parasitics false "unread annotation report" "every loaded net annotated"
}

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------
# The timer gives seconds.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

foreach {item slack} [list setup $setup hold $hold] {
  if {abs($slack) > 1e9} {
    check $prefix/$item false "no constrained path ($slack)" "at least 0 ps"
    continue
  }
  check $prefix/$item [expr {$slack >= 0}] "[format %.1f $slack] ps" "at least 0 ps"
}
check_finish
