# ==============================================================================
# check_common.tcl : result lines and loading for the check scripts
# ==============================================================================

set ::check_failures {}

proc check {name passed figure limit} {
  if {$passed} {
    puts "CHECK $name: PASS $figure ($limit)"
  } else {
    puts "CHECK $name: FAIL $figure ($limit)"
    lappend ::check_failures $name
  }
}

# Machine-readable counts, summed over the levels by check_block.py
proc check_count {check level args} {
  puts "COUNT $check $level [join $args { }]"
}

proc check_finish {} {
  if {[llength $::check_failures]} {
    exit 1
  }
  exit 0
}

proc check_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check setup false "$name is not set" "set by the make target"
    check_finish
  }
  return $::env($name)
}

# Stops with a failed item when the file is missing, so that a check that
# cannot run never passes.
proc check_file {item path} {
  if {![file isfile $path]} {
    check $item false "no file $path" "file present"
    check_finish
  }
  return $path
}

# A database, or a netlist linked against the flow's LEFs
proc check_load {item path {liberty 0}} {
  check_file $item $path
  if {$liberty} {
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(PLATFORM_TCL)
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
  }
  if {[file extension $path] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) {
      read_lef $lef
    }
    if {[info exists ::env(ADDITIONAL_LEFS)]} {
      foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
      }
    }
    read_verilog $path
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $path
  }
  return [ord::get_db_block]
}

# Routed means every signal net with two or more pins carries wiring.
proc check_routed {block} {
  set nets 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  return [expr {$nets > 0 && $unrouted == 0}]
}

# macro, tap, fill (spacers and decaps) or cell
proc check_master_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- [$master getType] {
    CORE_WELLTAP {
      return tap
    }
    CORE_SPACER -
    ENDCAP* {
      return fill
    }
  }
  return cell
}

source [file join $::env(FLOW_LIB) tied_enables.tcl]
