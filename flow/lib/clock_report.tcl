# ==============================================================================
# clock_report.tcl : clock tree figures of one corner
# ==============================================================================
# Run by 'make run' of ORFS with CHECK_ODB, CLOCK_CORNER (slow, typical or
# fast) and, on a routed database, CHECK_SPEF. One corner is loaded in the
# session, as sign-off times it. Prints CLOCK lines and fails on a target.

set corner $::env(CLOCK_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]

# ------------------------------------------------------------------------------
# Load
# ------------------------------------------------------------------------------
source $::env(PLATFORM_TCL)
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
source [file join $::env(FLOW_LIB) wire_rc.tcl]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Functional mode, as sign-off reads it, on the built tree.
source [file join $::env(FLOW_LIB) clock_gate_constants.tcl]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SLICE_FUNC_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# ------------------------------------------------------------------------------
# Arrivals at the register clock pins
# ------------------------------------------------------------------------------
# Latency of the rising edge, midway between the early and the late arrival.
proc rise_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set block [ord::get_db_block]
set flop_latency {}
set sram_latency {}
set group_latency {}
foreach pin [all_registers -clock_pins] {
  set early [rise_arrival $pin min]
  set late  [rise_arrival $pin max]
  if {$early eq "" || $late eq ""} {
    utl::error FLW 995 "clock report: no clock arrives at [get_full_name $pin]"
  }
  set latency [expr {($early + $late) / 2}]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_latency [list [get_full_name $pin] $latency]
    continue
  }
  lappend flop_latency $latency
  set gate [[[$inst findITerm CLK] getNet] getName]
  dict lappend group_latency $gate $latency
}

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $high $mean]
}

lassign [spread $flop_latency] low high mean
set skew [expr {$high - $low}]
puts "CLOCK $corner parasitics: $parasitics"
puts "CLOCK $corner flops: [llength $flop_latency]"
puts "CLOCK $corner insertion_min_ps: [picoseconds $low]"
puts "CLOCK $corner insertion_max_ps: [picoseconds $high]"
puts "CLOCK $corner insertion_mean_ps: [picoseconds $mean]"
puts "CLOCK $corner skew_ps: [picoseconds $skew]"
foreach entry $sram_latency {
  lassign $entry name latency
  puts "CLOCK $corner sram [picoseconds $latency] ps, [picoseconds [expr {$latency - $mean}]] ps from the mean: $name"
}

# Leaf nets whose registers lie farthest from the mean, for the tree's tuning.
set ranked {}
dict for {net values} $group_latency {
  lassign [spread $values] group_low group_high group_mean
  lappend ranked [list [expr {abs($group_mean - $mean)}] $net [llength $values] $group_low $group_high]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
  lassign $entry off net count group_low group_high
  puts "CLOCK $corner leaf [picoseconds $group_low] to [picoseconds $group_high] ps, $count pins: $net"
}

# ------------------------------------------------------------------------------
# Slew in the tree
# ------------------------------------------------------------------------------
# Every pin on a clock net, from the port down to the register clock pins.
source [file join $::env(FLOW_LIB) clock_trunk.tcl]
lassign [clock_trunk_split core_clk] trunk_nets leaf_nets
set worst_slew 0.0
set worst_pin ""
set register_slew 0.0
foreach net [concat $trunk_nets $leaf_nets] {
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} {
      utl::error FLW 996 "clock report: no timing pin for [$iterm getName]"
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [$iterm getName]
    }
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK" && ![regexp {^ICG} [$master getName]]} {
        set register_slew [expr {max($register_slew, $slew)}]
      }
    }
  }
}
# Liberty slews are in the library unit here (ps).
puts "CLOCK $corner tree_slew_max_ps: [format %.1f $worst_slew] at $worst_pin"
puts "CLOCK $corner clock_pin_slew_max_ps: [format %.1f $register_slew]"
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "lib_pin_name == clk"]
report_checks -path_delay max -through [lindex $sram_pins 0] -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
puts "CLOCK $corner trunk_nets: [llength $trunk_nets], leaf_nets: [llength $leaf_nets]"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set misses {}
if {$high * 1e12 > 600.0} {
  lappend misses "insertion [picoseconds $high] ps over 600"
}
if {$skew * 1e12 > 80.0} {
  lappend misses "skew [picoseconds $skew] ps over 80"
}
if {$corner eq "typical" && $register_slew > 60.0} {
  lappend misses "clock pin slew [format %.1f $register_slew] ps over 60"
}
if {[llength $misses]} {
  puts "CLOCK $corner FAIL: [join $misses {, }]"
  exit 1
}
puts "CLOCK $corner PASS"
