# ==============================================================================
# scan_stitch.tcl : stitch the top's own scan chains by location
# ==============================================================================
# The top's chains take the scan ports that the RTL leaves without a load. The
# first holds the cfg_clk flip-flops, and the core_clk flip-flops are cut by
# height into parts of equal count, one a chain, so no chain mixes the clocks.
# SDFH has only QN, so every stage inverts the shifted data.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set band   [expr {round(10.0 * $dbu)}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# ------------------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------------------
# Follows the clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 1031 "scan stitch: no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set flops {cfg_clk {} core_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    utl::error FLW 1032 "scan stitch: [$inst getName] is clocked from $port"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set scan_ports {}
set free_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend scan_ports $index
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
      lappend free_ports $index
    }
  }
}
set free_ports [lsort -integer $free_ports]
set last_port  [expr {[llength $scan_ports] - 1}]
if {[llength $free_ports] < 2 || [lindex $free_ports end] != $last_port ||
    [lindex $free_ports 0] != $last_port - [llength $free_ports] + 1} {
  utl::error FLW 1034 "scan stitch: free scan ports $free_ports are not the last of [llength $scan_ports]"
}

# Core parts from south to north take the chains from the last port down.
set core       [lsort -integer -index 2 [dict get $flops core_clk]]
set core_parts [expr {[llength $free_ports] - 1}]
set chains     [dict create [lindex $free_ports 0] [dict get $flops cfg_clk]]
for {set part 0} {$part < $core_parts} {incr part} {
  set first [expr {$part * [llength $core] / $core_parts}]
  set last  [expr {($part + 1) * [llength $core] / $core_parts - 1}]
  dict set chains [lindex $free_ports end-$part] [lrange $core $first $last]
}

# Serpentine order: bands of rows from south to north, alternating in x.
proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A new port buffer next to its pin, for ports that gain a load or a driver.
proc port_buffer {bterm name master} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}
foreach chain [lsort -integer [dict keys $chains]] {
  set ordered [serpentine [dict get $chains $chain] $band]
  if {![llength $ordered]} {
    utl::error FLW 1033 "scan stitch: chain $chain has no flip-flop"
  }

  # Head: scan_in through a new input buffer to the first SI.
  set head_port [$block findBTerm "scan_in\[$chain\]"]
  set head_net [$head_port getNet]
  if {$head_net eq "NULL"} {
    set head_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $head_port connect $head_net
  }
  set buffer [port_buffer $head_port scan_in_${chain}_buffer $buffer_master]
  [$buffer findITerm A] connect $head_net
  set previous [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$buffer findITerm Y] connect $previous

  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Tail: the constant that the RTL put on scan_out gives way to the last QN.
  set tail_port [$block findBTerm "scan_out\[$chain\]"]
  set tail_net [$tail_port getNet]
  set driver "NULL"
  if {$tail_net ne "NULL"} {
    foreach iterm [$tail_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set source_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
  } else {
    set source_net $tail_net
    $tail_port disconnect
    set buffer [port_buffer $tail_port scan_out_${chain}_buffer $buffer_master]
    [$buffer findITerm A] connect $previous
    set tail_net [odb::dbNet_create $block scan_out_${chain}_buffered]
    [$buffer findITerm Y] connect $tail_net
    $tail_port connect $tail_net
  }

  # The tie cell that drove the constant goes once nothing else reads it.
  if {$source_net ne "NULL"} {
    set readers 0
    set ties {}
    foreach iterm [$source_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {!$readers && ![llength [$source_net getBTerms]]} {
      foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $source_net
    }
  }

  set clock [clock_port [[lindex $ordered 0] findITerm CLK]]
  utl::info FLW 1035 "scan stitch: chain $chain on $clock, [llength $ordered] flip-flops and as many\
    inversions, [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
}

global_connect
