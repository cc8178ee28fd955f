# ==============================================================================
# ci_checks.tcl : constraint, macro and supply checks of a placed block
# ==============================================================================
# Run by 'make run' of ORFS, so the flow's variables are set. CHECK_ODB names
# the database and CHECK_SDC the constraints (default: the flow's SDC_FILE).

set failures {}
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "CHECK $name: PASS $detail"
  } else {
    puts "CHECK $name: FAIL $detail"
    lappend failures $name
  }
}

set odb_file $::env(CHECK_ODB)
set sdc_file $::env(SDC_FILE)
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set sdc_file $::env(CHECK_SDC)
}

# ------------------------------------------------------------------------------
# Load
# ------------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------
# Every object query of the SDC is watched while it is read. A query without
# -quiet that returns nothing is a constraint that matches nothing.
set empty_queries {}
set watched {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $watched {
  rename $command ::ci_original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::ci_original_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
set read_error ""
if {[catch {read_sdc $sdc_file} message]} {
  set read_error $message
}
foreach command $watched {
  rename $command {}
  rename ::ci_original_$command $command
}
result sdc_read [expr {$read_error eq ""}] $read_error
result sdc_matches [expr {![llength $empty_queries]}] \
  "[llength $empty_queries] empty queries [lrange $empty_queries 0 9]"

# ------------------------------------------------------------------------------
# Unconstrained endpoints and other timing setup
# ------------------------------------------------------------------------------
# The flow marks tied clock-gate enables as don't-care, as every stage does.
# Those pins are then endpoints without a path, and they alone are excepted.
source [file join $::env(FLOW_LIB) clock_gate_constants.tcl]
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_text [sta::redirect_string_end]
set unconstrained {}
foreach line [split $endpoint_text \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {\s} $name]} {
    continue
  }
  if {$name ni $tied_enables} {
    lappend unconstrained $name
  }
}
result unconstrained_endpoints [expr {![llength $unconstrained]}] \
  "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 9], [llength $tied_enables] tied clock-gate enables excepted"

sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -no_input_delay -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]
result check_setup [expr {$setup_text eq ""}] [string range $setup_text 0 2000]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
}
result macros_legal [expr {[llength $macros] && ![llength $macro_faults]}] \
  "[llength $macros] macros; [join $macro_faults {; }]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set supply_faults {}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result supply_pins_connected [expr {$floating == 0}] "$floating supply pins off their net [join $supply_faults { }]"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result grid_$net_name 0 "no net $net_name"
    continue
  }
  set pins [llength [$net getBTerms]]
  set ok [expr {![catch {check_power_grid -net $net_name -floorplanning} message]}]
  if {$ok && $message ne "" && !$message} {
    set ok 0
  }
  result grid_$net_name [expr {$ok && $pins > 0}] "$pins pins; $message"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures]} {
  puts "CI CHECKS FAIL: $failures"
  exit 1
}
puts "CI CHECKS PASS"
