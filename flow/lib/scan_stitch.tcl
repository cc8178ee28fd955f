# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==============================================================================
# Run by 'make run' of ORFS on the legalized database. SCAN_INPUT_ODB and
# SCAN_OUTPUT_ODB name the databases, SCAN_CHAIN_COUNT the chain count,
# SCAN_REPORT and SCAN_ORDER the summary and the full chain order.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_INPUT_ODB)

set block       [ord::get_db_block]
set db          [ord::get_db]
set dbu         [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAIN_COUNT)
set clock_port  core_clk

# ------------------------------------------------------------------------------
# Scan flip-flops and their clock
# ------------------------------------------------------------------------------
# Every register must be a scan flop clocked from the clock port through
# buffers and clock gates only, so that no chain mixes clocks.
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} {
    return $clock_source_of($net)
  }
  set source ""
  if {[llength [$net getBTerms]]} {
    set source [[lindex [$net getBTerms] 0] getName]
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      set input  ""
      if {[regexp {^ICG} $master]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$inst findITerm A]
      }
      if {$input ne "" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
      }
    }
  }
  set clock_source_of($net) $source
  return $source
}

set flops {}
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    set clock [[$inst findITerm CLK] getNet]
    set source [expr {$clock eq "NULL" ? "" : [clock_source $clock]}]
    if {$source ne $clock_port} {
      lappend faults "[$inst getName] clocked from '$source'"
    }
    set box [$inst getBBox]
    lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[$master isSequential] && [regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
    lappend faults "[$inst getName] ([$master getName]) is not a scan flop"
  }
}
if {[llength $faults]} {
  utl::error FLW 971 "scan_stitch: [llength $faults] registers cannot be stitched: [lrange $faults 0 9]"
}
set flop_count [llength $flops]
utl::info FLW 972 "scan_stitch: $flop_count scan flops on $clock_port"

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# The core is cut into upright stripes of equal flop count, one a chain, west
# to east. Each chain climbs the west half of its stripe and comes down the
# east half, in bands that alternate direction, so that it starts and ends at
# the south edge beside the scan pins.
set core    [$block getCoreArea]
set band    [expr {round(2.16 * $dbu)}]
set by_x    [lsort -integer -index 1 $flops]

proc band_order {flops core_low band rising} {
  set keyed {}
  foreach flop $flops {
    lassign $flop name x y
    set row [expr {($y - $core_low) / $band}]
    set sweep [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $name $row $sweep]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 [expr {$rising ? "-increasing" : "-decreasing"}] $keyed]
  return [lmap entry $keyed {lindex $entry 0}]
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first  [expr {$chain * $flop_count / $chain_count}]
  set last   [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set stripe [lrange $by_x $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set west   [lrange $stripe 0 [expr {$middle - 1}]]
  set east   [lrange $stripe $middle end]
  lappend chains [concat [band_order $west [$core yMin] $band 1] \
                         [band_order $east [$core yMin] $band 0]]
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Each scan port gets its own buffer beside its pin, as every other port has.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
if {$buffer_master eq "NULL"} {
  utl::error FLW 973 "scan_stitch: BUFx2_ASAP7_75t_R is not loaded"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc port_buffer {port_name inst_name} {
  global block buffer_master core row_height
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    utl::error FLW 974 "scan_stitch: no port $port_name"
  }
  set inst [odb::dbInst_create $block $buffer_master $inst_name]
  set pin  [[lindex [$port getBPins] 0] getBBox]
  $inst setLocation [$pin xMin] [expr {[$core yMin] + $row_height}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The tie cell that held a scan output low in synthesis goes with its net.
proc release_output {port_name} {
  global block
  set port [$block findBTerm $port_name]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  $port disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
    } else {
      utl::error FLW 975 "scan_stitch: $port_name is driven by [$inst getName], not a tie cell"
    }
  }
  odb::dbNet_destroy $net
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# SDFH has only QN, so each flop shifts in the complement of its predecessor
# and a chain of odd length inverts from scan_in to scan_out.
set order_lines {}
set summary {}
set chain 0
foreach names $chains {
  set in_port  "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"

  set in_buffer  [port_buffer $in_port  scan_in_buffer_$chain]
  set in_net     [[$block findBTerm $in_port] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_port]
    [$block findBTerm $in_port] connect $in_net
  }
  [$in_buffer findITerm A] connect $in_net
  set shift_net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm Y] connect $shift_net

  set position 0
  foreach name $names {
    set inst [$block findInst $name]
    set scan_in_pin [$inst findITerm SI]
    $scan_in_pin disconnect
    $scan_in_pin connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
    incr position
    set sense [expr {$position % 2 ? "true" : "inverted"}]
    lappend order_lines [join [list $chain $position [string map {\\ {}} $name] $sense] \t]
  }

  release_output $out_port
  set out_buffer [port_buffer $out_port scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $shift_net
  set out_net [odb::dbNet_create $block $out_port]
  [$out_buffer findITerm Y] connect $out_net
  [$block findBTerm $out_port] connect $out_net

  set length   [llength $names]
  set polarity [expr {$length % 2 ? "inverting" : "non-inverting"}]
  lappend summary [list $chain $in_port $out_port $length $polarity \
    [string map {\\ {}} [lindex $names 0]] [string map {\\ {}} [lindex $names end]]]
  incr chain
}

# ------------------------------------------------------------------------------
# Legalize the port buffers
# ------------------------------------------------------------------------------
source [file join $::env(FLOW_LIB) padding.tcl]
detailed_placement
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Chain checks
# ------------------------------------------------------------------------------
# Each chain is traced again from its scan_in port through SI and QN, so the
# report states what the database holds.
set lengths {}
foreach entry $summary {
  lassign $entry chain in_port out_port length
  set net [[$block findBTerm $in_port] getNet]
  set traced 0
  set seen {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "A" && [regexp {^scan_(in|out)_buffer_} [$inst getName]])} {
        set next $inst
      }
    }
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $out_port} {
      break
    }
    if {$next eq "" || [dict exists $seen [$next getName]]} {
      utl::error FLW 976 "scan_stitch: chain $chain breaks after $traced flops at [$net getName]"
    }
    dict set seen [$next getName] 1
    if {[$next findITerm SI] ne "NULL"} {
      incr traced
      set net [[$next findITerm QN] getNet]
    } else {
      set net [[$next findITerm Y] getNet]
    }
  }
  if {$traced != $length} {
    utl::error FLW 977 "scan_stitch: chain $chain traced $traced flops, stitched $length"
  }
  lappend lengths $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {[tcl::mathop::+ {*}$lengths] != $flop_count || $longest - $shortest > 1} {
  utl::error FLW 978 "scan_stitch: chains of $lengths do not hold the $flop_count flops evenly"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set report [open $::env(SCAN_REPORT) w]
puts $report "scan chains of [$block getName]: $chain_count chains, $flop_count flops on $clock_port"
puts $report "each flop shifts in the complement of its predecessor (SDFH has only QN)\n"
puts $report [format "%-6s %-12s %-12s %7s  %-14s %s" chain scan_in scan_out flops polarity "first and last flop"]
foreach entry $summary {
  lassign $entry chain in_port out_port length polarity head tail
  puts $report [format "%-6s %-12s %-12s %7d  %-14s %s" $chain $in_port $out_port $length $polarity "$head ... $tail"]
}
puts $report "\nshortest $shortest, longest $longest"
close $report

set order [open $::env(SCAN_ORDER) w]
puts $order "# chain\tposition\tflop\tsense"
puts $order "# position 1 is next to scan_in; sense is the stored value against the bit shifted in at scan_in"
puts $order "# flop names are those of the flat netlist, without escapes"
puts $order [join $order_lines \n]
close $order

utl::info FLW 979 "scan_stitch: chains of $shortest to $longest flops, report in $::env(SCAN_REPORT)"
write_db $::env(SCAN_OUTPUT_ODB)
