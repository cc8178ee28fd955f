# ==============================================================================
# reserve_tracks.tcl : routing blockages over the reserved tracks
# ==============================================================================
# Runs after the power grid, so pdngen never sees the blockages.

source [file join $::env(FLOW_LIB) reserved_band.tcl]

set block [ord::get_db_block]
set die   [$block getDieArea]
lassign [reserved_band_settings] layer_name period count
set layer [[[ord::get_db] getTech] findLayer $layer_name]

set bands 0
foreach span [reserved_band_spans] {
  lassign $span low high
  if {[$layer getDirection] eq "HORIZONTAL"} {
    odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
  } else {
    odb::dbObstruction_create $block $layer $low [$die yMin] $high [$die yMax]
  }
  incr bands
}
utl::info FLW 923 "reserve_tracks: $bands bands of $count tracks in $period on $layer_name"
