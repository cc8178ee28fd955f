# ==============================================================================
# check_rules.tcl : rule report of trunks, padding and reserved tracks
# ==============================================================================
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] .. flow lib reserved_band.tcl]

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
# Wire walk: segments and vias of a net as {layer xlo ylo xhi yhi}
# ------------------------------------------------------------------------------
# One decoder serves every net. Deleting decoders from Tcl frees them twice.
set ::decoder [odb::dbWireDecoder]
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes  {}
  set decoder $::decoder
  $decoder begin $wire
  set layer    ""
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer    [[$decoder getLayer] getName]
        set previous {}
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous]} {
          lassign $previous x1 y1
          lassign $point x2 y2
          lappend shapes [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                                      [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
        }
        set previous $point
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $::odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        if {[llength $previous]} {
          lassign $previous x y
          foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
            lappend shapes [list [$via_layer getName] $x $y $x $y]
          }
        }
        set layer [[$decoder getLayer] getName]
      }
  }
  return $shapes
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
  set total 0
  set on_layers 0
  set by_layer {}
  set off_layers {}
  set open {}
  foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
      continue
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer xlo ylo xhi yhi
      set length [expr {($xhi - $xlo) + ($yhi - $ylo)}]
      incr total $length
      dict incr by_layer $layer $length
      if {$layer in $trunk_layers} {
        incr on_layers $length
      } else {
        dict incr off_layers [$net getName] $length
      }
    }
  }
  set share [expr {$total > 0 ? 100.0 * $on_layers / $total : 0.0}]
  set split {}
  foreach layer [lsort [dict keys $by_layer]] {
    lappend split "$layer [um [dict get $by_layer $layer]]"
  }
  check rules/$level/trunk_layers [expr {$total > 0 && ![llength $open] && $share >= $trunk_pct}] \
    "[format %.1f $share]% of [um $total] um on [llength $trunk_nets] nets ([join $split {, }] um)[expr {[llength $open] ? "; unrouted [lrange $open 0 4]" : ""}]" \
    "at least $trunk_pct% on [join $trunk_layers { and }]"
  set worst [lrange [lsort -integer -decreasing -stride 2 -index 1 $off_layers] 0 9]
  puts "trunk length off [join $trunk_layers { and }], longest first (um):"
  foreach {name length} $worst {
    puts [format "  %-48s %8s" $name [um $length]]
  }
}

# Double spacing comes from the flow's non-default rule on each trunk net.
set without_rule {}
foreach net $trunk_nets {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "CLOCK_TRUNK"} {
    lappend without_rule [$net getName]
  }
}
check rules/$level/trunk_spacing [expr {[llength $trunk_nets] > 0 && ![llength $without_rule]}] \
  [string trim "[llength $without_rule] of [llength $trunk_nets] trunk nets without CLOCK_TRUNK [lrange $without_rule 0 4]"] \
  "double spacing on every trunk net"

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
    foreach shape [wire_shapes $net] {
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
