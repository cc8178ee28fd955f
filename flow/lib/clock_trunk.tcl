# ==============================================================================
# clock_trunk.tcl : trunk and leaf nets of a gated clock tree
# ==============================================================================
# The trunk is every clock net from the clock port down to the clock inputs of
# the last gating level. A net is trunk when a clock gate input, or the clock
# pin of a hardened slice with its root gate inside, lies behind it through
# buffers alone, and leaf otherwise.

proc clock_trunk_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc clock_trunk_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

# Nets that a net drives through one cell of the tree.
proc clock_trunk_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set output ""
    if {[clock_trunk_repeater $inst]} {
      set output [$inst findITerm Y]
    } elseif {[clock_trunk_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend children [list [$output getNet] [clock_trunk_gate $inst]]
    }
  }
  return $children
}

# 1 when a gate clock input lies behind the net through buffers alone.
proc clock_trunk_feeds_gate {net} {
  global clock_trunk_memo clock_trunk_blocks
  if {[info exists clock_trunk_memo($net)]} {
    return $clock_trunk_memo($net)
  }
  set clock_trunk_memo($net) 0
  set feeds 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[clock_trunk_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      set feeds 1
      break
    }
    if {$clock_trunk_blocks && [[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
      set feeds 1
      break
    }
  }
  if {!$feeds} {
    foreach child [clock_trunk_children $net] {
      lassign $child child_net through_gate
      if {!$through_gate && [clock_trunk_feeds_gate $child_net]} {
        set feeds 1
        break
      }
    }
  }
  set clock_trunk_memo($net) $feeds
  return $feeds
}

# {trunk leaf}: the nets of the tree below the port, each as a list of dbNet.
# With blocks 0 a macro clock pin, such as an SRAM's, makes no trunk, which
# gives the nets that the rule report counts in a slice.
proc clock_trunk_split {port_name {blocks 1}} {
  global clock_trunk_memo clock_trunk_blocks
  array unset clock_trunk_memo
  set clock_trunk_blocks $blocks
  set block [ord::get_db_block]
  set port  [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 981 "clock trunk: no net on port $port_name"
  }
  set trunk {}
  set leaf  {}
  set queue [list [$port getNet]]
  set seen  {}
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[clock_trunk_feeds_gate $net]} {
      lappend trunk $net
    } else {
      lappend leaf $net
    }
    foreach child [clock_trunk_children $net] {
      lappend queue [lindex $child 0]
    }
  }
  return [list $trunk $leaf]
}

# The trunk nets below each of the ports, in the order of the ports.
proc clock_trunk_nets {ports {blocks 1}} {
  set nets {}
  foreach port $ports {
    lassign [clock_trunk_split $port $blocks] trunk leaf
    lappend nets {*}$trunk
  }
  return $nets
}

# The nets among them that have a wire.
proc clock_trunk_routed {nets} {
  return [lmap net $nets {expr {[$net getWire] eq "NULL" ? [continue] : $net}}]
}

# Moves the global-route guides of the nets onto the given layers. The
# detailed router otherwise joins trunk pins that lie a few microns apart on
# M2 to M4 inside the pin guides, which the trunk layer rule counts against.
# Each dropped guide's routing cell is kept on every given layer, so the
# guides stay connected where global routing went below them. Pin access
# still reaches down off-guide through via stacks. A net routed wholly below
# the layers, such as an SRAM clock pin beside its buffer, keeps its guides.
proc clock_trunk_keep_guides {nets layers} {
  set tech [[ord::get_db] getTech]
  set dropped 0
  foreach net $nets {
    set kept {}
    set off {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set layer [[$guide getLayer] getName]
      if {$layer in $layers} {
        dict set kept $layer $key 1
      } else {
        lappend off [list $guide $key $box]
      }
    }
    if {![dict size $kept]} {
      continue
    }
    foreach entry $off {
      lassign $entry guide key box
      foreach layer $layers {
        if {![dict exists $kept $layer $key]} {
          set tech_layer [$tech findLayer $layer]
          odb::dbGuide_create $net $tech_layer $tech_layer $box 0
          dict set kept $layer $key 1
        }
      }
      odb::dbGuide_destroy $guide
      incr dropped
    }
  }
  return $dropped
}

# The M2 bar of a gate's clock pin, in the cell's own coordinates, or "".
proc clock_trunk_bar {mterm} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
        return $box
      }
    }
  }
  return ""
}

# The bar of a placed gate's clock pin as {xlo ylo xhi yhi}, or "".
proc clock_trunk_bar_at {iterm} {
  set bar [clock_trunk_bar [$iterm getMTerm]]
  if {$bar eq ""} {
    return ""
  }
  set inst    [$iterm getInst]
  set outline [$inst getBBox]
  set master  [$inst getMaster]
  lassign [list [$bar xMin] [$bar xMax] [$bar yMin] [$bar yMax]] x1 x2 y1 y2
  if {[$inst getOrient] in {MY R180}} {
    lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
  }
  if {[$inst getOrient] in {MX R180}} {
    lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
  }
  return [list [expr {[$outline xMin] + $x1}] [expr {[$outline yMin] + $y1}] \
               [expr {[$outline xMin] + $x2}] [expr {[$outline yMin] + $y2}]]
}

# Blocks a layer over every gate on the nets that has its clock pin there,
# across the gate's outline, above and below the band of the pin's M2 bar,
# where the pin's via stack lands. A gate whose pin stands under the trunk
# then reaches it by its via stack, and the router can no longer join it to
# the gate above or below on that layer, which it did over any part of the
# gate left open. Other cells keep the layer. Returns the number of gates.
proc clock_trunk_block_pins {nets layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![clock_trunk_gate $inst] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set bar [clock_trunk_bar_at $iterm]
      if {$bar eq ""} {
        continue
      }
      lassign $bar x1 y1 x2 y2
      set outline [$inst getBBox]
      set centre  [expr {($y1 + $y2) / 2}]
      set keep    [expr {2 * $pitch}]
      if {$centre - $keep > [$outline yMin]} {
        odb::dbObstruction_create $block $layer [$outline xMin] [$outline yMin] \
          [$outline xMax] [expr {$centre - $keep}]
      }
      if {$centre + $keep < [$outline yMax]} {
        odb::dbObstruction_create $block $layer [$outline xMin] [expr {$centre + $keep}] \
          [$outline xMax] [$outline yMax]
      }
      incr count
    }
  }
  return $count
}
