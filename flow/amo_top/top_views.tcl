# ==============================================================================
# top_views.tcl : LEF and Liberty views of the routed top
# ==============================================================================
# One view a session: TOP_VIEW is lef, slow, typical or fast, as for the
# slice views.

set view $::env(TOP_VIEW)
set out  $::env(TOP_VIEWS)
file mkdir $out

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
# The M6 obstruction is cut open at the routing blockages over the slices'
# reserved bands, which keep the top's own wires off them.
if {$view eq "lef"} {
  source [file join $::env(FLOW_LIB) reserved_band.tcl]

  read_db $::env(TOP_ODB)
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
# The model is written from both levels' netlists linked as one design, with
# their merged parasitics. With the slices as Liberty cells, the clock tree
# path of core_clk ended at the slice pins and left out the slices' own trees.
source [file join $::env(FLOW_LIB) corner_libraries.tcl]
source [file join $::env(FLOW_LIB) flat_link.tcl]
set macros $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [concat [corner_libraries $view] $macros/fakeram_256x64.lib $macros/fakeregfile_128x64.lib] {
  read_liberty $lib
}
flat_link $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_spef $::env(TOP_FLAT_SPEF)

read_sdc $::env(TOP_FLOW)/top_views.sdc
source [file join $::env(FLOW_LIB) tied_enables.tcl]
mark_tied_enables
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name amo_top_$view -cell_name amo_top $out/amo_top_$view.lib
source [file join $::env(FLOW_LIB) liberty_limits.tcl]
liberty_input_transition $out/amo_top_$view.lib $top_input_edges
utl::info FLW 1062 "top views: $out/amo_top_$view.lib"
