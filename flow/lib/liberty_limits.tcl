# ==============================================================================
# liberty_limits.tcl : transition limit on a written model's inputs
# ==============================================================================

# write_timing_model gives the pins no transition limit of their own, so the
# edge budget at which the setup arcs were taken is written on every input.
proc liberty_input_transition {lib limit} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regsub -all {\n(\s*)direction : input;\n} $text "&\\1max_transition : $limit;\n" text]} {
    utl::error FLW 1055 "views: no input pin in $lib"
  }
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
}
