# ==============================================================================
# slice_bands.tcl : keep top wires off the slices' reserved M6 bands
# ==============================================================================
# The slice abstract leaves its reserved M6 bands unobstructed, because they
# belong to the NIC above the block. Each gap between the abstract's M6
# obstructions becomes a routing blockage of the top, so its router never
# takes them. Runs after the power grid, which has no M6 at the top.

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M6]

set bands 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "amo_slice"} {
    continue
  }

  set covered {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend covered [list [$box yMin] [$box yMax]]
    }
  }
  set covered [lsort -integer -index 0 $covered]
  if {![llength $covered]} {
    utl::error FLW 1041 "slice bands: amo_slice has no M6 obstruction"
  }

  # Gaps between the obstructions, in the master's own coordinates.
  set gaps {}
  set reach 0
  foreach span $covered {
    lassign $span low high
    if {$low > $reach} {
      lappend gaps [list $reach $low]
    }
    set reach [expr {max($reach, $high)}]
  }
  if {$reach < [$master getHeight]} {
    lappend gaps [list $reach [$master getHeight]]
  }

  set box    [$inst getBBox]
  set orient [$inst getOrient]
  foreach gap $gaps {
    lassign $gap low high
    switch $orient {
      R0 {
        set y1 [expr {[$box yMin] + $low}]
        set y2 [expr {[$box yMin] + $high}]
      }
      MX {
        set y1 [expr {[$box yMax] - $high}]
        set y2 [expr {[$box yMax] - $low}]
      }
      default {
        utl::error FLW 1042 "slice bands: [$inst getName] is $orient, not R0 or MX"
      }
    }
    odb::dbObstruction_create $block $layer [$box xMin] $y1 [$box xMax] $y2
    incr bands
  }
}
if {!$bands} {
  utl::error FLW 1043 "slice bands: no reserved band found on any slice"
}
utl::info FLW 1044 "slice bands: $bands M6 routing blockages over the slices' reserved bands"
