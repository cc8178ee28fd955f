# ==============================================================================
# top_views.tcl : LEF and Liberty views of the routed top
# ==============================================================================
# One view a session: TOP_VIEW is lef, slow, typical or fast, as for the
# slice views.

set view $::env(TOP_VIEW)
set out  $::env(TOP_VIEWS)
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
source [file join $::env(FLOW_LIB) corner_libraries.tcl]
if {$view ne "lef"} {
  foreach lib [corner_libraries $view] {
    read_liberty $lib
  }
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $::env(SLICE_VIEWS)/amo_slice_$view.lib
}

read_db $::env(TOP_ODB)

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
# write_abstract_lef covers M6 whole. The routing blockages over the slices'
# reserved bands, which keep the top's own wires off them, are cut out of
# that obstruction, so the NIC sees the bands open.
if {$view eq "lef"} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set raw   $out/amo_top.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set handle [open $raw]
  set text [read $handle]
  close $handle

  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  if {![llength $bands]} {
    utl::error FLW 1063 "top views: no M6 band blockage in the database"
  }
  if {![regexp {\n    LAYER M6 ;\n     RECT  ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;} $text whole x_low y_low x_high y_high]} {
    utl::error FLW 1064 "top views: no single M6 obstruction in $raw"
  }

  # Rows between band edges, each covered except where bands span it.
  set edges [list $y_low $y_high]
  foreach band $bands {
    lappend edges [lindex $band 1] [lindex $band 3]
  }
  set edges [lsort -real -unique [lmap edge $edges {expr {min(max($edge, $y_low), $y_high)}}]]
  set rects {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set open {}
    foreach band $bands {
      lassign $band band_x_low band_y_low band_x_high band_y_high
      if {$band_y_low <= $bottom && $band_y_high >= $top} {
        lappend open [list $band_x_low $band_x_high]
      }
    }
    set reach $x_low
    foreach span [lsort -real -index 0 $open] {
      lassign $span start stop
      if {$start > $reach} {
        lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $reach $bottom $start $top]
      }
      set reach [expr {max($reach, $stop)}]
    }
    if {$reach < $x_high} {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $reach $bottom $x_high $top]
    }
  }
  set replacement "\n    LAYER M6 ;\n[join $rects \n]"
  set handle [open $out/amo_top.lef w]
  puts -nonewline $handle [string map [list $whole $replacement] $text]
  close $handle
  file delete $raw
  utl::info FLW 1061 "top views: $out/amo_top.lef, [llength $bands] M6 bands open"
  exit
}

# ------------------------------------------------------------------------------
# Liberty timing model
# ------------------------------------------------------------------------------
read_sdc $::env(TOP_FLOW)/top_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(FLOW_LIB) clock_gate_constants.tcl]
read_spef [file rootname $::env(TOP_ODB)].spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name amo_top_$view -cell_name amo_top $out/amo_top_$view.lib
utl::info FLW 1062 "top views: $out/amo_top_$view.lib"
