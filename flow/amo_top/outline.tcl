# ==============================================================================
# outline.tcl : die, core and slice origins from the slice abstract
# ==============================================================================
# tclsh outline.tcl SLICE_LEF STRIP_WIDTH OUTPUT_MK
#
# Slice columns stand on a 0.432 um grid, a common multiple of the site
# (0.054 um) and of the M5 track pitch (0.048 um), so the slice pins of both
# columns fall on the top's tracks. Each channel is the widest that keeps
# that grid, or the row grid, and stays within 12 um.

lassign $argv lef strip output

set margin       1.08
set site         0.054
set row          0.27
set column_grid  0.432
set channel_max  12.0

set handle [open $lef]
set text [read $handle]
close $handle
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> slice_w slice_h]} {
  puts stderr "outline: no SIZE in $lef"
  exit 1
}

proc up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# ------------------------------------------------------------------------------
# Columns: west strip, west slices, vertical channel, east slices
# ------------------------------------------------------------------------------
set west_x   [up [expr {$margin + $strip}] $column_grid]
set pitch_x  [down [expr {$slice_w + $channel_max}] $column_grid]
set east_x   [expr {$west_x + $pitch_x}]
set vertical [expr {$pitch_x - $slice_w}]
set core_ux  [expr {$margin + [up [expr {$east_x + $slice_w - $margin}] $site]}]

# ------------------------------------------------------------------------------
# Rows: south slices, horizontal channel, north slices
# ------------------------------------------------------------------------------
set core_h     [down [expr {2 * $slice_h + $channel_max}] $row]
set horizontal [expr {$core_h - 2 * $slice_h}]
set core_uy    [expr {$margin + $core_h}]
set south_y    $margin
set north_y    [expr {$core_uy - $slice_h}]

foreach {name width} [list vertical $vertical horizontal $horizontal] {
  if {$width < 4.0} {
    puts stderr "outline: the $name channel of [format %.3f $width] um leaves no rows"
    exit 1
  }
}

set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]

set handle [open $output w]
puts $handle "# Written by outline.tcl from [file tail $lef] ([format %.3f $slice_w] x [format %.3f $slice_h] um)."
puts $handle [format "export DIE_AREA         = 0 0 %.3f %.3f" $die_ux $die_uy]
puts $handle [format "export CORE_AREA        = %.3f %.3f %.3f %.3f" $margin $margin $core_ux $core_uy]
puts $handle [format "export TOP_SLICE_COLUMNS = %.3f %.3f" $west_x $east_x]
puts $handle [format "export TOP_SLICE_ROWS    = %.3f %.3f" $south_y $north_y]
close $handle

puts [format "outline: die %.3f x %.3f um, aspect %.2f, channels %.3f and %.3f um, strip %.3f um" \
  $die_ux $die_uy [expr {$die_ux / $die_uy}] $vertical $horizontal [expr {$west_x - $margin}]]
