# ==============================================================================
# channel_registers.tcl : east slices' channel registers in the channel
# ==============================================================================
# Runs before global placement. The dispatch registers and gates that feed
# u_slice1 and u_slice3 are set on free sites of the horizontal channel, in
# front of that slice's request pins and in the rows nearest its pin edge,
# and held there while the rest is placed. The long wire from the strip is
# then a full cycle of its own. A fence would do the same, but the detailed
# placer cannot clear a 60 um fence of the buffers that repair puts in it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Patterns are matched against names without their escapes, so ? stands for
# each bracket of a bus or generate index.
set channel_registers {
  u_slice1 {u_dispatch/g_lane*g_slice?1?.* u_dispatch/g_lane*valid_q?1?*}
  u_slice3 {u_dispatch/g_lane*g_slice?3?.* u_dispatch/g_lane*valid_q?3?*}
}

set ::channel_register_names {}

dict for {slice_name patterns} $channel_registers {
  set slice [$block findInst $slice_name]

  # Members, by name and sequential master
  set members {}
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
        lappend members [list $name $inst]
        incr matched
      }
    }
    if {!$matched} {
      utl::error FLW 1021 "channel registers: no register matches $pattern"
    }
  }
  set members [lsort -dictionary -index 0 $members]

  # Span of the slice's request pins, and the edge that faces the channel
  set pin_x {}
  foreach iterm [$slice getITerms] {
    if {[string match sreq* [[$iterm getMTerm] getName]]} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set span_lx [tcl::mathfunc::min {*}$pin_x]
  set span_ux [tcl::mathfunc::max {*}$pin_x]
  set box [$slice getBBox]
  if {[$slice getOrient] eq "R0"} {
    set pin_edge [$box yMin]
  } else {
    set pin_edge [$box yMax]
  }

  # Channel rows, nearest the pin edge first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $span_lx || [$row_box xMin] >= $span_ux} {
      continue
    }
    set distance [expr {min(abs([$row_box yMin] - $pin_edge), abs([$row_box yMax] - $pin_edge))}]
    if {$distance <= 12 * $dbu} {
      lappend rows [list $distance $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  # Free sites: a row is filled west to east between the pins' span, one
  # site clear of every placed cell on both sides.
  set placed 0
  foreach entry $rows {
    if {$placed == [llength $members]} {
      break
    }
    set row      [lindex $entry 1]
    set row_box  [$row getBBox]
    set site_w   [[$row getSite] getWidth]
    set origin   [lindex [$row getOrigin] 0]
    set busy {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        continue
      }
      set inst_box [$inst getBBox]
      if {[$inst_box yMin] < [$row_box yMax] && [$inst_box yMax] > [$row_box yMin]} {
        lappend busy [list [expr {[$inst_box xMin] - $site_w}] [expr {[$inst_box xMax] + $site_w}]]
      }
    }
    set x [expr {$origin + ((max($span_lx, [$row_box xMin]) - $origin + $site_w - 1) / $site_w) * $site_w}]
    while {$placed < [llength $members]} {
      set inst  [lindex $members $placed 1]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > min($span_ux, [$row_box xMax])} {
        break
      }
      set clash 0
      foreach interval $busy {
        lassign $interval low high
        if {$x < $high && $x + $width > $low} {
          set clash $high
        }
      }
      if {$clash} {
        set x [expr {$origin + (($clash - $origin + $site_w - 1) / $site_w) * $site_w}]
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      lappend busy [list [expr {$x - $site_w}] [expr {$x + $width + $site_w}]]
      lappend ::channel_register_names [$inst getName]
      set x [expr {$x + $width + 2 * $site_w}]
      incr placed
    }
  }
  if {$placed < [llength $members]} {
    utl::error FLW 1022 "channel registers: room for $placed of [llength $members] in front of $slice_name"
  }
  utl::info FLW 1023 "channel registers: $placed in front of $slice_name,\
    x [format %.2f [expr {double($span_lx) / $dbu}]] to [format %.2f [expr {double($span_ux) / $dbu}]] um"
}

# ------------------------------------------------------------------------------
# Channels kept clear of strip logic
# ------------------------------------------------------------------------------
# Soft blockages over both channels keep the global placer from pulling the
# reorder buffers and the dispatch logic out of the strip towards the middle
# of the slice array, where the channels cross and every horizontal track of
# the west mouth is needed. Without them global routing overflowed there. The
# channel registers above are already placed, and repair and clock buffers
# may still use the channels, because only the global placer reads soft
# blockages.
set slice_lx {}
set slice_ux {}
set slice_ly {}
set slice_uy {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "amo_slice"} {
    set box [$inst getBBox]
    lappend slice_lx [$box xMin]
    lappend slice_ux [$box xMax]
    lappend slice_ly [$box yMin]
    lappend slice_uy [$box yMax]
  }
}
set west_lx  [tcl::mathfunc::min {*}$slice_lx]
set west_ux  [tcl::mathfunc::min {*}$slice_ux]
set east_lx  [tcl::mathfunc::max {*}$slice_lx]
set south_uy [tcl::mathfunc::min {*}$slice_uy]
set north_ly [tcl::mathfunc::max {*}$slice_ly]
set core [$block getCoreArea]
set horizontal [odb::dbBlockage_create $block $west_lx $south_uy [$core xMax] $north_ly]
set vertical   [odb::dbBlockage_create $block $west_ux [$core yMin] $east_lx [$core yMax]]
$horizontal setSoft
$vertical setSoft
utl::info FLW 1024 "channel registers: soft blockages over the channels,\
  x [format %.2f [expr {double($west_ux) / $dbu}]] to [format %.2f [expr {double($east_lx) / $dbu}]] um\
  and y [format %.2f [expr {double($south_uy) / $dbu}]] to [format %.2f [expr {double($north_ly) / $dbu}]] um"
