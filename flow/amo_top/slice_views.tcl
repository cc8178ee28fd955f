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
# write_abstract_lef covers every used layer whole. The M6 obstruction is
# then replaced by strips between the reserved bands, so the bands stay open
# in the view, and every other layer is covered to the full outline.
if {$view eq "lef"} {
  source [file join $::env(FLOW_LIB) reserved_band.tcl]

  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]

  set raw $out/amo_slice.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set handle [open $raw]
  set text [read $handle]
  close $handle

  set start [string first "\n  OBS" $text]
  set stop  [string first "\n  END\nEND amo_slice" $text]
  if {$start < 0 || $stop < 0} {
    utl::error FLW 1051 "slice views: no OBS section in $raw"
  }
  set section [string range $text $start $stop]
  set layers  [lmap {match name} [regexp -all -inline {LAYER (\S+) ;} $section] {set name}]
  if {"M6" ni $layers} {
    utl::error FLW 1052 "slice views: the abstract has no M6 obstruction to open"
  }

  set obstruction "\n  OBS"
  foreach name $layers {
    append obstruction "\n    LAYER $name ;"
    if {$name ne "M6"} {
      append obstruction [format "\n     RECT  0 0 %.3f %.3f ;" $width $height]
      continue
    }
    set reach 0.0
    foreach span [reserved_band_spans] {
      lassign $span low high
      set low  [expr {double($low) / $dbu}]
      set high [expr {double($high) / $dbu}]
      append obstruction [format "\n     RECT  0 %.3f %.3f %.3f ;" $reach $width $low]
      set reach $high
    }
    append obstruction [format "\n     RECT  0 %.3f %.3f %.3f ;" $reach $width $height]
  }

  set lef $out/amo_slice.lef
  set handle [open $lef w]
  puts -nonewline $handle "[string range $text 0 [expr {$start - 1}]]$obstruction[string range $text $stop end]"
  close $handle
  file delete $raw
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

write_timing_model -library_name amo_slice_$view -cell_name amo_slice $out/amo_slice_$view.lib
utl::info FLW 1054 "slice views: $out/amo_slice_$view.lib from $stage"
