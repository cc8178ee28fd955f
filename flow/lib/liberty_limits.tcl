# ==============================================================================
# liberty_limits.tcl : transition limits on a written model's inputs
# ==============================================================================

# write_timing_model gives the pins no transition limit of their own, so the
# edge at which the setup arcs were taken is written on each input pin and
# bus. Edges are pairs of a pattern list and an edge in ps, as in
# constraints/input_edge.tcl, the first match counting. A pin that matches
# no pattern gets no limit.
source [file join $::env(FLOW_LIB) .. .. constraints input_edge.tcl]

proc liberty_input_transition {lib edges} {
  set file [open $lib]
  set lines [split [read $file] \n]
  close $file

  set name  ""
  set count 0
  set text  {}
  foreach line $lines {
    lappend text $line
    if {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      continue
    }
    if {![regexp {^(\s*)direction : input;} $line -> indent]} {
      continue
    }
    if {$name eq ""} {
      utl::error FLW 1056 "views: an input direction outside any pin in $lib"
    }
    set limit [input_edge_of $edges $name]
    if {$limit ne ""} {
      lappend text "${indent}max_transition : $limit;"
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 1055 "views: no input pin in $lib"
  }
  set file [open $lib w]
  puts -nonewline $file [join $text \n]
  close $file
  return $count
}
