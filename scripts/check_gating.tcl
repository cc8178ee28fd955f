# ==============================================================================
# check_gating.tcl : share of flip-flops behind clock gates
# ==============================================================================
source [file join [file dirname [info script]] check_common.tcl]

set level      [check_env CHECK_LEVEL]
set limit_pct  90.0
set clocks     {core_clk cfg_clk}
# A netlist, or a database where no netlist is named
set source     [expr {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne "" ? "CHECK_NETLIST" : "CHECK_ODB"}]
set block      [check_load gating/$level [check_env $source] 1]

# ------------------------------------------------------------------------------
# Cell classes from Liberty
# ------------------------------------------------------------------------------
set ::cell_class {}
proc cell_class {master} {
  set name [$master getName]
  if {[dict exists $::cell_class $name]} {
    return [dict get $::cell_class $name]
  }
  set class other
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[$master isBlock]} {
    set class macro
  } elseif {[check_master_kind $master] ne "cell"} {
    set class physical
  } elseif {$cell eq ""} {
    set class unknown
  } elseif {[regexp {^ICG} $name]} {
    set class gate
  } elseif {[$cell is_buffer] || [$cell is_inverter]} {
    set class buffer
  } elseif {[regexp {^TIE(HI|LO)} $name]} {
    set class tie
  } else {
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] eq "Reg Clk to Q"} {
        set class flop
        break
      }
    }
  }
  dict set ::cell_class $name $class
  return $class
}

# ------------------------------------------------------------------------------
# Trace each clock net back to a clock port
# ------------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A gate counts only when its enable is a live signal, not a tie cell, a
# constant net or an open pin.
proc live_enable {inst} {
  set iterm [$inst findITerm ENA]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  return [expr {[cell_class [[$driver getInst] getMaster]] ne "tie"}]
}

# Result per net: {root gates fault}, where gates counts live gates on the
# way to the root.
set ::traced {}
proc trace_net {net depth} {
  set name [$net getName]
  if {[dict exists $::traced $name]} {
    return [dict get $::traced $name]
  }
  if {$depth > 64} {
    return [list "" 0 "more than 64 stages"]
  }
  set result [list "" 0 "undriven"]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      if {[$bterm getName] in $::clocks} {
        set result [list [$bterm getName] 0 ""]
      } else {
        set result [list "" 0 "port [$bterm getName]"]
      }
    }
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst   [$driver getInst]
    set master [$inst getMaster]
    switch [cell_class $master] {
      gate {
        set input  [$inst findITerm CLK]
        set result [trace_net [$input getNet] [expr {$depth + 1}]]
        if {[live_enable $inst]} {
          lset result 1 [expr {[lindex $result 1] + 1}]
        }
      }
      buffer {
        set result [list "" 0 "[$master getName] without input"]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set result [trace_net [$input getNet] [expr {$depth + 1}]]
            break
          }
        }
      }
      default {
        set result [list "" 0 "driven by [$inst getName] ([$master getName])"]
      }
    }
  }
  dict set ::traced $name $result
  return $result
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
set flops  0
set gated  0
set faults {}
foreach inst [$block getInsts] {
  if {[cell_class [$inst getMaster]] ne "flop"} {
    continue
  }
  incr flops
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    lappend faults "[$inst getName]: clock pin open"
    continue
  }
  lassign [trace_net [$clock_pin getNet] 0] root gates fault
  if {$root eq ""} {
    lappend faults "[$inst getName]: $fault"
    continue
  }
  if {$gates > 0} {
    incr gated
  }
}

set gates  0
set always 0
foreach inst [$block getInsts] {
  if {[cell_class [$inst getMaster]] eq "gate"} {
    incr gates
    incr always [expr {![live_enable $inst]}]
  }
}

set unknown {}
dict for {name class} $::cell_class {
  if {$class eq "unknown"} {
    lappend unknown $name
  }
}
check gating/$level/cells [expr {![llength $unknown]}] \
  [string trim "[llength $unknown] masters without Liberty [lrange $unknown 0 4]"] "every master known"
check gating/$level/trace [expr {![llength $faults]}] \
  [string trim "[llength $faults] flip-flops off a clock port [lrange $faults 0 4]"] "every flip-flop reaches [join $::clocks { or }]"
if {$flops == 0} {
  check gating/$level false "no flip-flops in [file tail $::env($source)]" "at least $limit_pct%"
  check_finish
}
set share [expr {100.0 * $gated / $flops}]
check gating/$level [expr {$share >= $limit_pct}] \
  "[format %.1f $share]% ($gated of $flops flip-flops; $gates gates, $always always enabled)" \
  "at least $limit_pct%"
check_count gating $level $gated $flops
check_count instances $level amo_slice \
  [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] amo_slice]]
check_finish
