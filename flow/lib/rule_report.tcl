# ==============================================================================
# rule_report.tcl : manufacturability rules on a routed slice
# ==============================================================================
# Run by 'make run' of ORFS with CHECK_ODB. Measures the clock trunk by layer,
# the padding of every listed cell and signal metal on the reserved tracks.
# Prints RULE lines and exits 1 on a failing rule.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

source [file join $::env(FLOW_LIB) clock_trunk.tcl]
source [file join $::env(FLOW_LIB) reserved_band.tcl]
source [file join $::env(FLOW_LIB) padding.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures {}
proc rule {name ok detail} {
  global failures
  puts "RULE $name: [expr {$ok ? {PASS} : {FAIL}}] $detail"
  if {!$ok} {
    lappend failures $name
  }
}

proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

# Calls body with layer, box and kind (segment or via) for each routed shape
# of the net.
proc each_shape {net body} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          uplevel 1 [list set layer [$box getTechLayer]]
          uplevel 1 [list set box [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                                        [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]]
          uplevel 1 [list set kind via]
          uplevel 1 $body
        }
      } else {
        uplevel 1 [list set layer [$shape getTechLayer]]
        uplevel 1 [list set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        uplevel 1 [list set kind segment]
        uplevel 1 $body
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Clock trunk layers and rule
# ------------------------------------------------------------------------------
set trunk_layers [list $::env(MIN_CLK_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
lassign [clock_trunk_split core_clk] trunk_nets leaf_nets

proc layer_lengths {nets} {
  set lengths {}
  foreach net $nets {
    each_shape $net {
      if {$kind eq "segment"} {
        lassign $box x_low y_low x_high y_high
        set width [$layer getWidth]
        set length [expr {max($x_high - $x_low, $y_high - $y_low) - $width}]
        dict incr lengths [$layer getName] [expr {max($length, 0)}]
      }
    }
  }
  return $lengths
}

set trunk_lengths [layer_lengths $trunk_nets]
set leaf_lengths  [layer_lengths $leaf_nets]
set trunk_total 0
set trunk_on_layers 0
dict for {layer length} $trunk_lengths {
  incr trunk_total $length
  if {$layer in $trunk_layers} {
    incr trunk_on_layers $length
  }
}
foreach {name lengths} [list trunk $trunk_lengths leaf $leaf_lengths] {
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text "$layer [um [dict get $lengths $layer]]"
  }
  puts "RULE clock $name length by layer (um): [join $text {, }]"
}
set share [expr {$trunk_total ? 100.0 * $trunk_on_layers / $trunk_total : 0.0}]
rule clock_trunk_layers [expr {$trunk_total > 0 && $share >= 95.0}] \
  "[llength $trunk_nets] trunk nets, [um $trunk_total] um, [format %.1f $share]% on [join $trunk_layers { and }]"

set without_rule {}
foreach net $trunk_nets {
  set ndr [$net getNonDefaultRule]
  if {$ndr eq "NULL" || [$ndr getName] ne "CLOCK_TRUNK"} {
    lappend without_rule [$net getName]
  }
}
rule clock_trunk_spacing [expr {![llength $without_rule]}] \
  "[expr {[llength $trunk_nets] - [llength $without_rule]}] of [llength $trunk_nets] trunk nets on CLOCK_TRUNK [lrange $without_rule 0 4]"

# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------
# A listed cell needs one free site on each side, where fill, decap and tap
# cells count as free.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend by_row $y [list $x [$master getWidth] $inst]
}
set padded_count 0
set tight {}
dict for {y row_cells} $by_row {
  set row_cells [lsort -integer -index 0 $row_cells]
  set count [llength $row_cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $row_cells $i] x width inst
    if {[[$inst getMaster] getName] ni $padded} {
      continue
    }
    incr padded_count
    if {$i > 0} {
      lassign [lindex $row_cells [expr {$i - 1}]] left_x left_width
      if {$x - ($left_x + $left_width) < $site_width} {
        lappend tight [$inst getName]
        continue
      }
    }
    if {$i < $count - 1 && [lindex $row_cells [expr {$i + 1}] 0] - ($x + $width) < $site_width} {
      lappend tight [$inst getName]
    }
  }
}
rule padding [expr {$padded_count && ![llength $tight]}] \
  "$padded_count listed cells, [llength $tight] without a free site on each side [lrange $tight 0 4]"

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------
lassign [reserved_band_settings] band_layer_name period count
set band_layer [[[ord::get_db] getTech] findLayer $band_layer_name]
set horizontal [expr {[$band_layer getDirection] eq "HORIZONTAL"}]
set spans [reserved_band_spans]

set intruders {}
set checked 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr checked
  each_shape $net {
    if {$layer eq $band_layer} {
      lassign $box x_low y_low x_high y_high
      set low  [expr {$horizontal ? $y_low : $x_low}]
      set high [expr {$horizontal ? $y_high : $x_high}]
      foreach span $spans {
        if {$low < [lindex $span 1] && [lindex $span 0] < $high} {
          lappend intruders "[$net getName] $kind at ([um $x_low], [um $y_low])"
          break
        }
      }
    }
  }
}
rule reserved_tracks [expr {![llength $intruders]}] \
  "[llength $spans] bands of $count tracks in $period on $band_layer_name, $checked signal nets, [llength $intruders] shapes on them [lrange $intruders 0 4]"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures]} {
  puts "RULES FAIL: $failures"
  exit 1
}
puts "RULES PASS"
