# ==============================================================================
# reserved_band.tcl : geometry of the reserved routing tracks
# ==============================================================================
# The NIC owns RESERVED_TRACKS of every RESERVED_PERIOD tracks of one layer
# (8 in 32 on M6 for a slice), counted from the first track of the die. The
# band is the last RESERVED_TRACKS tracks of each period.

proc reserved_band_settings {} {
  foreach {name default} {RESERVED_LAYER M6 RESERVED_PERIOD 32 RESERVED_TRACKS 8} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      set ::env($name) $default
    }
  }
  return [list $::env(RESERVED_LAYER) $::env(RESERVED_PERIOD) $::env(RESERVED_TRACKS)]
}

# Track coordinates across the layer's preferred direction, in DBU.
proc reserved_band_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 921 "reserved band: no layer $layer_name"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 922 "reserved band: $layer_name has no tracks"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [lsort -integer [$grid getGridY]]
  }
  return [lsort -integer [$grid getGridX]]
}

# Bands as {low high} in DBU, each spanning the reserved wires edge to edge.
# A band cut by the die edge keeps the tracks that lie inside.
proc reserved_band_spans {} {
  lassign [reserved_band_settings] layer_name period count
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set half  [expr {[$layer getWidth] / 2}]
  set tracks [reserved_band_tracks $layer_name]
  set spans {}
  set last_track [expr {[llength $tracks] - 1}]
  for {set first [expr {$period - $count}]} {$first <= $last_track} {incr first $period} {
    set last [expr {min($first + $count - 1, $last_track)}]
    set low  [expr {[lindex $tracks $first] - $half}]
    set high [expr {[lindex $tracks $last] + $half}]
    lappend spans [list $low $high]
  }
  return $spans
}

# Offset from the core edge (um) and period (um) for a pair of straps of the
# given width and spacing, centred in the free tracks of a period. pdngen
# takes the offset to the centre line of the first strap.
proc reserved_band_free_pair {layer_name width spacing} {
  lassign [reserved_band_settings] band_layer period count
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set tracks [reserved_band_tracks $layer_name]
  set pitch  [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set core   [$block getCoreArea]
  if {[[[[ord::get_db] getTech] findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    set core_low [expr {double([$core yMin]) / $dbu}]
  } else {
    set core_low [expr {double([$core xMin]) / $dbu}]
  }
  set first_track [expr {double([lindex $tracks 0]) / $dbu}]
  set period_um   [expr {$period * $pitch}]
  set free_middle [expr {$first_track + ($period - $count - 1) * $pitch / 2.0}]
  set pair        [expr {2 * $width + $spacing}]
  set start       [expr {$free_middle - $pair / 2.0 + $width / 2.0}]
  while {$start < $core_low} {
    set start [expr {$start + $period_um}]
  }
  return [list [format %.3f [expr {$start - $core_low}]] $period_um]
}

# ------------------------------------------------------------------------------
# Abstract with open bands
# ------------------------------------------------------------------------------
# Rectangles that cover a box except for the openings, row by row between
# the openings' edges. Boxes are {x_low y_low x_high y_high} in um.
proc reserved_band_cover {box openings} {
  lassign $box x_low y_low x_high y_high
  set edges [list $y_low $y_high]
  foreach opening $openings {
    lappend edges [lindex $opening 1] [lindex $opening 3]
  }
  set edges [lsort -real -unique [lmap edge $edges {expr {min(max($edge, $y_low), $y_high)}}]]
  set rects {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set open {}
    foreach opening $openings {
      lassign $opening open_x_low open_y_low open_x_high open_y_high
      if {$open_y_low <= $bottom && $open_y_high >= $top} {
        lappend open [list $open_x_low $open_x_high]
      }
    }
    set reach $x_low
    foreach span [lsort -real -index 0 $open] {
      lassign $span start stop
      if {$start > $reach} {
        lappend rects [list $reach $bottom $start $top]
      }
      set reach [expr {max($reach, $stop)}]
    }
    if {$reach < $x_high} {
      lappend rects [list $reach $bottom $x_high $top]
    }
  }
  return $rects
}

# Rewrites the obstructions of an abstract from write_abstract_lef: every
# obstructed layer is covered to the outline, and the band layer is left open
# at the openings, so the NIC can route over the block there.
proc reserved_band_abstract {raw lef macro outline openings} {
  lassign [reserved_band_settings] band_layer
  set handle [open $raw]
  set text [read $handle]
  close $handle

  set start [string first "\n  OBS" $text]
  set stop  [string first "\n  END\nEND $macro" $text]
  if {$start < 0 || $stop < 0} {
    utl::error FLW 1051 "views: no OBS section in $raw"
  }
  set section [string range $text $start $stop]
  set layers  [lmap {match name} [regexp -all -inline {LAYER (\S+) ;} $section] {set name}]
  if {$band_layer ni $layers} {
    utl::error FLW 1052 "views: the abstract has no $band_layer obstruction to open"
  }

  set obstruction "\n  OBS"
  foreach name $layers {
    append obstruction "\n    LAYER $name ;"
    set rects [expr {$name eq $band_layer ? [reserved_band_cover $outline $openings] : [list $outline]}]
    foreach rect $rects {
      append obstruction [format "\n     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
    }
  }

  set handle [open $lef w]
  puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$obstruction[string range $text $stop end]"
  close $handle
}
