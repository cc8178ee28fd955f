# ==============================================================================
# check_rules.tcl : rule report of trunks, padding and reserved tracks
# ==============================================================================
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] .. flow lib reserved_band.tcl]
source [file join $::env(FLOW_LIB) wire_walk.tcl]

set level         [check_env CHECK_LEVEL]
set trunk_layers  [dict get {amo_slice {M5 M6} amo_top {M6 M7}} $level]
set trunk_pct     95.0
set clocks        {core_clk cfg_clk}
set band_layer    M6
set block         [check_load rules/$level [check_env CHECK_ODB] 1]
set tech          [[ord::get_db] getTech]
set dbu           [$block getDbUnitsPerMicron]
set routed        [check_routed $block]

proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------
set ::classes {}
proc cell_class {master} {
  set name [$master getName]
  if {[dict exists $::classes $name]} {
    return [dict get $::classes $name]
  }
  set class other
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[$master isBlock]} {
    set class [expr {$name eq "amo_slice" ? "block" : "macro"}]
  } elseif {[regexp {^ICG} $name]} {
    set class gate
  } elseif {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
    set class buffer
  } elseif {$cell ne ""} {
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] eq "Reg Clk to Q"} {
        set class flop
        break
      }
    }
  }
  dict set ::classes $name $class
  return $class
}

proc signal_pins {master} {
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr pins
    }
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Clock trunk: nets from a clock port down to the inputs of the last gates
# ------------------------------------------------------------------------------
# A net is trunk when a clock gate or a slice clock pin lies below it. Nets
# that reach only registers and SRAMs are leaves.
set ::trunk_of {}
proc below_gate {net depth} {
  set name [$net getName]
  if {[dict exists $::trunk_of $name]} {
    return [dict get $::trunk_of $name]
  }
  dict set ::trunk_of $name 0
  set found 0
  if {$depth < 64} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [cell_class [$inst getMaster]] {
        gate -
        block {
          set found 1
          set gate_output [$inst findITerm GCLK]
          if {$gate_output ne "NULL" && [$gate_output getNet] ne "NULL"} {
            below_gate [$gate_output getNet] [expr {$depth + 1}]
          }
        }
        buffer {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              if {[below_gate [$output getNet] [expr {$depth + 1}]]} {
                set found 1
              }
            }
          }
        }
      }
    }
  }
  dict set ::trunk_of $name $found
  return $found
}

# A gate's output net is trunk only when another gate lies below it, which
# below_gate has already decided.
set trunk_nets {}
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    below_gate [$bterm getNet] 0
  }
}
dict for {name found} $::trunk_of {
  if {$found} {
    lappend trunk_nets [$block findNet $name]
  }
}

if {![llength $trunk_nets]} {
  check rules/$level/trunk_layers false "no trunk net found from [join $clocks { or }]" \
    "at least $trunk_pct% on [join $trunk_layers { and }]"
} elseif {!$routed} {
  check rules/$level/trunk_layers false "not routed, [llength $trunk_nets] trunk nets" \
    "at least $trunk_pct% on [join $trunk_layers { and }]"
} else {
  set measure    [wire_walk_length $trunk_nets $trunk_layers]
  set total      [dict get $measure total]
  set on_layers  [dict get $measure on]
  set by_layer   [dict get $measure by_layer]
  set off_layers [dict get $measure off]
  set open       [dict get $measure open]
  set share [expr {$total > 0 ? 100.0 * $on_layers / $total : 0.0}]
  set split {}
  foreach layer [lsort [dict keys $by_layer]] {
    lappend split "$layer [um [dict get $by_layer $layer]]"
  }
  check rules/$level/trunk_layers [expr {$total > 0 && ![llength $open] && $share >= $trunk_pct}] \
    "[format %.1f $share]% of [um $total] um on [llength $trunk_nets] nets ([join $split {, }] um)[expr {[llength $open] ? "; unrouted [lrange $open 0 4]" : ""}]" \
    "at least $trunk_pct% on [join $trunk_layers { and }]"
  set pins [dict get $measure pins]
  set off_total [expr {$total - $on_layers}]
  puts [format "trunk pins: %d, %.3f um off the trunk layers a pin" $pins [expr {$pins ? double($off_total) / $dbu / $pins : 0.0}]]
  set worst [lrange [lsort -integer -decreasing -stride 2 -index 1 $off_layers] 0 9]
  puts "trunk length off [join $trunk_layers { and }], longest first (um):"
  foreach {name length} $worst {
    puts [format "  %-48s %8s" $name [um $length]]
  }
}

# ------------------------------------------------------------------------------
# Trunk spacing: drawn trunk shapes against double the minimum spacing
# ------------------------------------------------------------------------------
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set ::via_boxes {}
proc via_boxes {via x y layers} {
  if {![dict exists $::via_boxes $via]} {
    set relative {}
    foreach box [$via getBoxes] {
      lappend relative [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set ::via_boxes $via $relative
  }
  set boxes {}
  foreach box [dict get $::via_boxes $via] {
    lassign $box layer xlo ylo xhi yhi
    if {$layer in $layers} {
      lappend boxes [list $layer [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]]
    }
  }
  return $boxes
}

# Drawn wires, vias and patches of a net on the layers
proc wire_rectangles {net layers} {
  try {
    set drawn [wire_walk_drawn $net $layers]
  } trap {WIRE_WALK PATCHES} {message} {
    check rules/$::level/trunk_spacing false $message "every drawn shape read"
    check_finish
  }
  set boxes {}
  foreach shape $drawn {
    if {[lindex $shape 0] eq "via"} {
      lappend boxes {*}[via_boxes {*}[lrange $shape 1 end] $layers]
    } else {
      lassign $shape kind layer xlo ylo xhi yhi
      lappend boxes [list [$layer getName] $xlo $ylo $xhi $yhi]
    }
  }
  return $boxes
}

# Other shapes go into tiles of one micron per layer. A blockage is kept
# apart from the verdict, since it is not drawn.
set tile $dbu
set ::others {}
proc index_shape {layer xlo ylo xhi yhi net label {drawn 1}} {
  set id [llength $::others]
  lappend ::others [list $xlo $ylo $xhi $yhi $net $label $drawn]
  for {set x [expr {$xlo / $::tile}]} {$x <= $xhi / $::tile} {incr x} {
    for {set y [expr {$ylo / $::tile}]} {$y <= $yhi / $::tile} {incr y} {
      lappend ::tiles($layer,$x,$y) $id
    }
  }
}

set limits {}
foreach layer $trunk_layers {
  dict set limits $layer [expr {2 * [[$tech findLayer $layer] getSpacing]}]
}
set limit_text {}
set reach_text {}
dict for {layer limit} $limits {
  lappend limit_text "[microns $limit] um on $layer"
  lappend reach_text "[microns [expr {2 * $limit}]] um on $layer"
}
set limit_text "at least [join $limit_text {, }]"

# Wires, vias and patches of every net, special wires
set trunk_names  {}
foreach net $trunk_nets {
  dict set trunk_names [$net getName] 1
}
set trunk_shapes {}
foreach net [$block getNets] {
  set name [$net getName]
  foreach box [wire_rectangles $net $trunk_layers] {
    index_shape {*}$box $name "net $name"
    if {[dict exists $trunk_names $name]} {
      lappend trunk_shapes [list {*}$box $name]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set boxes [via_boxes $via {*}[$sbox getViaXY] $trunk_layers]
      } elseif {[[$sbox getTechLayer] getName] in $trunk_layers} {
        set boxes [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      } else {
        set boxes {}
      }
      foreach box $boxes {
        index_shape {*}$box $name "special net $name"
      }
    }
  }
}

# Pins and obstructions of cells, macros and slices
set master_drawn {}
set instance_shapes [odb::dbInstShapeItr 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_drawn $master]} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set drawn 0
    foreach box $boxes {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $trunk_layers} {
        set drawn 1
        break
      }
    }
    dict set master_drawn $master $drawn
  }
  if {![dict get $master_drawn $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] in $trunk_layers} {
        index_shape [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
          $name "pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  # The shape iterator places one shape for each obstruction box but reports
  # no end, so it is stepped once for each box of the master.
  $instance_shapes begin $inst $::odb::dbInstShapeItr_OBSTRUCTIONS
  foreach box [$master getObstructions] {
    set shape [$instance_shapes next]
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $trunk_layers} {
      index_shape [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
        "" "obstruction of [$inst getName]"
    }
  }
}

# Block pins and routing blockages
foreach bterm [$block getBTerms] {
  set name [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $trunk_layers} {
        index_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          $name "port [$bterm getName]"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $trunk_layers} {
    index_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      "" "routing blockage" 0
  }
}

# Nearest shape of another net to each trunk shape
set offenders     {}
set worst         {}
set near_blockage 0
foreach shape $trunk_shapes {
  lassign $shape layer xlo ylo xhi yhi net
  set limit   [dict get $limits $layer]
  set reach   [expr {2 * $limit}]
  set nearest [expr {$reach * $reach + 1}]
  set against ""
  set blockage_nearest $nearest
  for {set x [expr {($xlo - $reach) / $tile}]} {$x <= ($xhi + $reach) / $tile} {incr x} {
    for {set y [expr {($ylo - $reach) / $tile}]} {$y <= ($yhi + $reach) / $tile} {incr y} {
      if {![info exists tiles($layer,$x,$y)]} {
        continue
      }
      foreach id $tiles($layer,$x,$y) {
        lassign [lindex $others $id] other_xlo other_ylo other_xhi other_yhi other_net label drawn
        if {$other_net eq $net} {
          continue
        }
        set dx [expr {max(0, $other_xlo - $xhi, $xlo - $other_xhi)}]
        set dy [expr {max(0, $other_ylo - $yhi, $ylo - $other_yhi)}]
        set gap [expr {$dx * $dx + $dy * $dy}]
        if {!$drawn} {
          set blockage_nearest [expr {min($blockage_nearest, $gap)}]
        } elseif {$gap < $nearest} {
          set nearest $gap
          set against "$label ([microns $other_xlo] [microns $other_ylo] [microns $other_xhi] [microns $other_yhi])"
        }
      }
    }
  }
  if {$blockage_nearest < $limit * $limit} {
    incr near_blockage
  }
  if {$against eq ""} {
    continue
  }
  set spacing [expr {sqrt($nearest)}]
  set entry [list [expr {$spacing - $limit}] $layer [microns $spacing] [microns $limit] $net \
    "[microns $xlo] [microns $ylo] [microns $xhi] [microns $yhi]" $against]
  if {![llength $worst] || [lindex $entry 0] < [lindex $worst 0]} {
    set worst $entry
  }
  if {$nearest < $limit * $limit} {
    lappend offenders $entry
  }
}

if {![llength $trunk_nets]} {
  check rules/$level/trunk_spacing false "no trunk net found" $limit_text
} elseif {!$routed} {
  check rules/$level/trunk_spacing false "not routed, [llength $trunk_nets] trunk nets" $limit_text
} elseif {![llength $trunk_shapes]} {
  check rules/$level/trunk_spacing false "no trunk shape on [join $trunk_layers { or }]" $limit_text
} else {
  if {[llength $worst]} {
    lassign $worst margin layer spacing limit net box against
    set worst_text "worst $spacing um on $layer, $net at ($box) against $against"
  } else {
    set worst_text "no other shape within [join $reach_text { or }]"
  }
  check rules/$level/trunk_spacing [expr {![llength $offenders]}] \
    "[llength $offenders] of [llength $trunk_shapes] trunk shapes below double spacing, $worst_text" \
    $limit_text
  puts "trunk spacing is measured from each drawn trunk wire, via and patch on [join $trunk_layers { and }]\
    to the nearest wire, via, patch, special wire, pin or obstruction of another net within\
    [join $reach_text { or }]."
  puts "trunk spacing: shapes that face each other count their edge-to-edge gap over any run length,\
    however short. Shapes that meet only corner to corner count their straight-line gap. A wire end\
    is measured from its drawn extension."
  puts "trunk shapes nearer than double spacing to a routing blockage, which is not drawn and not\
    counted: $near_blockage"
  if {[llength $offenders]} {
    puts "trunk shapes below double spacing, furthest below first (um, boxes as xlo ylo xhi yhi):"
    foreach entry [lrange [lsort -real -index 0 $offenders] 0 9] {
      lassign $entry margin layer spacing limit net box against
      puts "  $layer $spacing of $limit  $net ($box)  against $against"
    }
  }
}

# The rule the router was given
set without_rule {}
foreach net $trunk_nets {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "CLOCK_TRUNK"} {
    lappend without_rule [$net getName]
  }
}
check rules/$level/trunk_rule [expr {[llength $trunk_nets] > 0 && ![llength $without_rule]}] \
  [string trim "[llength $without_rule] of [llength $trunk_nets] trunk nets without CLOCK_TRUNK [lrange $without_rule 0 4]"] \
  "the double-spacing rule on every trunk net"

# ------------------------------------------------------------------------------
# Padding: a free site on each side of flops and five-pin cells
# ------------------------------------------------------------------------------
# Fill and decap stand in free sites after routing, so they count as free.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [check_master_kind $master]
  if {$kind in {fill macro} || ![$inst isPlaced]} {
    continue
  }
  set padded [expr {$kind eq "cell" && ([signal_pins $master] >= 5 || [cell_class $master] eq "flop")}]
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName]]
}
set padded_cells 0
set tight {}
dict for {row cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] xlo xhi padded name
    if {!$padded} {
      continue
    }
    incr padded_cells
    if {$index > 0 && $xlo - [lindex $cells [expr {$index - 1}] 1] < $site_width} {
      lappend tight $name
    } elseif {$index < $count - 1 && [lindex $cells [expr {$index + 1}] 0] - $xhi < $site_width} {
      lappend tight $name
    }
  }
}
check rules/$level/padding [expr {$padded_cells > 0 && ![llength $tight]}] \
  [string trim "[llength $tight] of $padded_cells padded cells without a free site beside them [lrange $tight 0 4]"] \
  "one free site on each side"

# ------------------------------------------------------------------------------
# Reserved M6 tracks
# ------------------------------------------------------------------------------
# In the slice the bands come from the band definition, at the top from the
# routing blockages that the flow places over each slice's bands.
set layer [$tech findLayer $band_layer]
set half  [expr {[$layer getWidth] / 2}]
set die   [$block getDieArea]
set bands {}
if {$level eq "amo_slice"} {
  foreach span [reserved_band_spans] {
    lassign $span low high
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lappend bands [list [$die xMin] $low [$die xMax] $high]
    } else {
      lappend bands [list $low [$die yMin] $high [$die yMax]]
    }
  }
} else {
  set empty {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "amo_slice"} {
      continue
    }
    set slice_box [$inst getBBox]
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer &&
          [$box xMin] >= [$slice_box xMin] && [$box xMax] <= [$slice_box xMax] &&
          [$box yMin] >= [$slice_box yMin] && [$box yMax] <= [$slice_box yMax]} {
        lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr found
      }
    }
    if {!$found} {
      lappend empty [$inst getName]
    }
  }
  if {[llength $empty]} {
    check rules/$level/reserved_tracks false "no $band_layer band over $empty" "no signal wire in a band"
  }
}

if {![llength $bands]} {
  check rules/$level/reserved_tracks false "no $band_layer band found" "no signal wire in a band"
} elseif {!$routed} {
  check rules/$level/reserved_tracks false "not routed, [llength $bands] bands" "no signal wire in a band"
} else {
  set intruders {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    foreach shape [wire_walk_lines $net] {
      lassign $shape shape_layer xlo ylo xhi yhi
      if {$shape_layer ne $band_layer} {
        continue
      }
      incr shapes
      foreach band $bands {
        lassign $band bxlo bylo bxhi byhi
        if {$xlo - $half < $bxhi && $bxlo < $xhi + $half && $ylo - $half < $byhi && $bylo < $yhi + $half} {
          lappend intruders "[$net getName] at ([um $xlo], [um $ylo])"
          break
        }
      }
    }
  }
  check rules/$level/reserved_tracks [expr {![llength $intruders]}] \
    [string trim "[llength $intruders] of $shapes $band_layer signal shapes in [llength $bands] bands [lrange $intruders 0 4]"] \
    "no signal wire in a band"
}
check_finish
