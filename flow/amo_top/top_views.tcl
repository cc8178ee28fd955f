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
# The M6 obstruction is cut open at the routing blockages over the slices'
# reserved bands, which keep the top's own wires off them.
if {$view eq "lef"} {
  source [file join $::env(FLOW_LIB) reserved_band.tcl]

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]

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

  set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  write_abstract_lef -bloat_occupied_layers $out/amo_top.raw.lef
  reserved_band_abstract $out/amo_top.raw.lef $out/amo_top.lef amo_top $outline $bands
  file delete $out/amo_top.raw.lef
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
