# ==============================================================================
# slice_views.tcl : LEF and Liberty views of the placed slice
# ==============================================================================
# One view a session: SLICE_VIEW is lef, slow, typical or fast. Loading several
# corners at once gives every Liberty view the slow clock-to-output.

set view   $::env(SLICE_VIEW)
set out    $::env(SLICE_VIEWS)
set stage  [file rootname [file tail $::env(SLICE_ODB)]]
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
source [file join $::env(FLOW_LIB) corner_libraries.tcl]
if {$view ne "lef"} {
  foreach lib [corner_libraries $view] {
    read_liberty $lib
  }
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
}

read_db $::env(SLICE_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
# The M6 obstruction is cut open at the reserved bands, which cross the
# slice from edge to edge, and at the clock pin.
if {$view eq "lef"} {
  source [file join $::env(FLOW_LIB) reserved_band.tcl]

  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]

  set bands {}
  foreach span [reserved_band_spans] {
    lassign $span low high
    lappend bands [list 0 [expr {double($low) / $dbu}] $width [expr {double($high) / $dbu}]]
  }

  # The clock pin lies on M6 and is opened two tracks round, so that the
  # block's trunk can land on it from M7.
  set margin 0.128
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq [lindex [reserved_band_settings] 0]} {
          lappend bands [list [expr {max(0.0, double([$box xMin]) / $dbu - $margin)}] \
            [expr {max(0.0, double([$box yMin]) / $dbu - $margin)}] \
            [expr {min($width, double([$box xMax]) / $dbu + $margin)}] \
            [expr {min($height, double([$box yMax]) / $dbu + $margin)}]]
        }
      }
    }
  }

  set lef $out/amo_slice.lef
  write_abstract_lef -bloat_occupied_layers $out/amo_slice.raw.lef
  reserved_band_abstract $out/amo_slice.raw.lef $lef amo_slice [list 0 0 $width $height] $bands
  file delete $out/amo_slice.raw.lef
  utl::info FLW 1053 "slice views: $lef from $stage, [llength [reserved_band_spans]] M6 bands open"
  exit
}

# ------------------------------------------------------------------------------
# Liberty timing model
# ------------------------------------------------------------------------------
read_sdc $::env(TOP_FLOW)/slice_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# A clock gate with a tied enable passes no edge in OpenSTA, which would leave
# the registers behind it, and the arcs they give the model, untimed.
source [file join $::env(FLOW_LIB) clock_gate_constants.tcl]

set spef [file rootname $::env(SLICE_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The tree exists from the clock-tree stage on; before it the clock is ideal.
if {[regexp {^[4-6]_} $stage]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set lib $out/amo_slice_$view.lib
write_timing_model -library_name amo_slice_$view -cell_name amo_slice $lib

source [file join $::env(FLOW_LIB) liberty_limits.tcl]
liberty_input_transition $lib [list * $slice_input_edge]
utl::info FLW 1054 "slice views: $lib from $stage"
