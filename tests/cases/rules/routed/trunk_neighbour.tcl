# expect: rules/amo_slice/trunk_spacing
# env: CHECK_LEVEL=amo_slice
# A 1 um wire of ctl_clear on the M5 track beside a rib, at single spacing,
# midway between the two middle gates of the rib that runs over the most
# gates. The ribs are the clock_rib nets, as the rule report lists them.
source [file join $::env(FLOW_LIB) clock_trunk.tcl]
source [file join $::env(FLOW_LIB) wire_walk.tcl]
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M5]
set half  [expr {[$block getDbUnitsPerMicron] / 2}]

# Gates under each rib's M5 run, as {x y} of their clock pins
set best {}
foreach net [$block getNets] {
  if {![string match clock_rib_* [$net getName]]} {
    continue
  }
  set lines {}
  foreach line [wire_walk_lines $net] {
    lassign $line line_layer xlo ylo xhi yhi
    if {$line_layer eq "M5" && $yhi > $ylo} {
      lappend lines [list $xlo $ylo $yhi]
    }
  }
  set gates {}
  foreach iterm [$net getITerms] {
    if {![clock_trunk_gate [$iterm getInst]] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [clock_trunk_bar_at $iterm] bar_xlo bar_ylo bar_xhi bar_yhi
    foreach line $lines {
      lassign $line x ylo yhi
      if {$bar_xlo <= $x && $x <= $bar_xhi && $ylo <= $bar_yhi && $bar_ylo <= $yhi} {
        lappend gates [list $x [expr {($bar_ylo + $bar_yhi) / 2}]]
        break
      }
    }
  }
  if {[llength $gates] > [llength [lindex $best 1]]} {
    set best [list $net $gates $lines]
  }
}
lassign $best rib gates lines
if {[llength $gates] < 2} {
  error "trunk_neighbour: no clock_rib net runs over two gates on M5"
}

# Midway between the two middle gates, where the rib must run on
set gates [lsort -integer -index 1 $gates]
lassign [lindex $gates [expr {[llength $gates] / 2 - 1}]] x below
lassign [lindex $gates [expr {[llength $gates] / 2}]] - above
set y [expr {($below + $above) / 2}]
set covered [expr {$y - $half}]
foreach line [lsort -integer -index 1 $lines] {
  lassign $line line_x ylo yhi
  if {$line_x == $x && $ylo <= $covered && $yhi > $covered} {
    set covered $yhi
  }
}
if {$covered < $y + $half} {
  error "trunk_neighbour: [$rib getName] does not run on M5 from [expr {$y - $half}] to [expr {$y + $half}] at $x"
}
puts "trunk_neighbour: [$rib getName] over [llength $gates] gates, wire at x [expr {$x + [$layer getPitch]}] y $y"

set net [[$block findBTerm ctl_clear] getNet]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint [expr {$x + [$layer getPitch]}] [expr {$y - $half}]
$encoder addPoint [expr {$x + [$layer getPitch]}] [expr {$y + $half}]
$encoder end
