# ==============================================================================
# wire_walk.tcl : centre lines and drawn shapes of routed wires
# ==============================================================================
# The rule report and the slice trunk stage both read wires here, so that the
# share the stage predicts is the share the report measures.

# One decoder and one path iterator serve every net. Deleting them from Tcl
# frees them twice, and the file is sourced more than once in a session.
if {![info exists ::wire_walk_decoder]} {
  set ::wire_walk_decoder [odb::dbWireDecoder]
  set ::wire_walk_paths   [odb::dbWirePathItr]
  set ::wire_walk_path    [odb::dbWirePath]
  set ::wire_walk_shape   [odb::dbWirePathShape]
}

# ------------------------------------------------------------------------------
# Centre lines
# ------------------------------------------------------------------------------
# Segments between path points as {layer xlo ylo xhi yhi}, and each via as a
# point on both of its layers. Patches add nothing.
proc wire_walk_lines {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set lines   {}
  set decoder $::wire_walk_decoder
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
          lappend lines [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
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
            lappend lines [list [$via_layer getName] $x $y $x $y]
          }
        }
        set layer [[$decoder getLayer] getName]
      }
  }
  return $lines
}

# Centre-line length of the nets, as a dict: total, on (the part on the
# layers), by_layer, off (by net name), open (nets without wiring) and pins.
proc wire_walk_length {nets layers} {
  set total    0
  set on       0
  set by_layer {}
  set off      {}
  set open     {}
  set pins     0
  foreach net $nets {
    incr pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
      continue
    }
    foreach line [wire_walk_lines $net] {
      lassign $line layer xlo ylo xhi yhi
      set length [expr {($xhi - $xlo) + ($yhi - $ylo)}]
      incr total $length
      dict incr by_layer $layer $length
      if {$layer in $layers} {
        incr on $length
      } else {
        dict incr off [$net getName] $length
      }
    }
  }
  return [dict create total $total on $on by_layer $by_layer off $off open $open pins $pins]
}

# ------------------------------------------------------------------------------
# Drawn shapes
# ------------------------------------------------------------------------------
# Segments at their rule's width with their end extensions, and patches, as
# {box layer xlo ylo xhi yhi}, and vias as {via via x y}, with the layer and
# the via as database objects. The path iterator skips patches, so the
# offsets of each patch are read from the raw wire, where they follow opcode
# 14 (RECT), and apply to the decoder's point at that patch. A count that
# disagrees raises the error code {WIRE_WALK PATCHES}.
#
# The rule report passes its trunk layers, since it measures spacing there
# alone. Boxes on other layers are then left out, and the raw wire is read
# only for a patch on those layers. The trunk hold passes none, because its
# copies need every layer.
proc wire_walk_drawn {net {layers {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths  $::wire_walk_paths
  $paths begin $wire
  while {[$paths getNextPath $::wire_walk_path]} {
    while {[$paths getNextShape $::wire_walk_shape]} {
      set drawn [$::wire_walk_shape cget -shape]
      if {[$drawn isVia]} {
        set via [$drawn getTechVia]
        if {$via eq "NULL"} {
          set via [$drawn getVia]
        }
        lappend shapes [list via $via {*}[$drawn getViaXY]]
      } elseif {![llength $layers] || [[$drawn getTechLayer] getName] in $layers} {
        lappend shapes [list box [$drawn getTechLayer] [$drawn xMin] [$drawn yMin] [$drawn xMax] [$drawn yMax]]
      }
    }
  }

  # Patches, read from the raw wire only when one is wanted
  set decoder $::wire_walk_decoder
  set patches {}
  set wanted  [expr {![llength $layers]}]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_RECT} {
      set layer [$decoder getLayer]
      lappend patches [list $layer {*}[lrange [$decoder getPoint] 0 1]]
      if {[$layer getName] in $layers} {
        set wanted 1
      }
    }
  }
  if {!$wanted} {
    return $shapes
  }
  set offsets {}
  set length  [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [incr index]] \
                            [$wire getData [incr index]] [$wire getData [incr index]]]
    }
  }
  if {[llength $offsets] != [llength $patches]} {
    return -code error -errorcode {WIRE_WALK PATCHES} \
      "[$net getName] has [llength $patches] patches decoded and [llength $offsets] in its raw wire"
  }
  foreach patch $patches offset $offsets {
    lassign $patch layer x y
    lassign $offset x1 y1 x2 y2
    if {![llength $layers] || [$layer getName] in $layers} {
      lappend shapes [list box $layer [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
                                      [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
    }
  }
  return $shapes
}
