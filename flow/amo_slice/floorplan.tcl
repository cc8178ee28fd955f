# ==============================================================================
# floorplan.tcl : pins and SRAM placement of the slice
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set die_ux  [expr {double([$die xMax]) / $dbu}]

set row      [lindex [$block getRows] 0]
set site_w   [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_h    [expr {double([[$row getSite] getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# Interface pins, south edge
# ------------------------------------------------------------------------------
# The south edge faces the horizontal channel of the block (slice placed R0 in
# the north row, MX in the south row). Groups run west to east in data-flow
# order, with the clock and reset in the middle.
set pin_groups {
  {sreq0_*}
  {sreq1_*}
  {core_clk core_rst_n}
  {srsp0_* srsp1_*}
  {ctl_* evt_*}
  {test_mode scan_en scan_in* scan_out*}
}
set pin_layer      M5
set clock_layer    M6
set track_pitch    0.048
set track_offset   0.012
set pin_pitch      [expr {16 * $track_pitch}]
set group_gap      [expr {48 * $track_pitch}]
set pin_width      0.024
set pin_depth      0.192
set clock_length   0.768

proc ports_matching {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      utl::error FLW 911 "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

set ordered {}
set span 0.0
foreach group $pin_groups {
  set names [ports_matching $block $group]
  lappend ordered $names
  set span [expr {$span + ([llength $names] - 1) * $pin_pitch + $group_gap}]
}
set span [expr {$span - $group_gap}]

set x [expr {($die_ux - $span) / 2.0}]
set placed_pins 0
foreach names $ordered {
  foreach name $names {
    set track_x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    if {$name eq "core_clk"} {
      set clock_x $track_x
    } else {
      place_pin -pin_name $name -layer $pin_layer -location [list $track_x 0] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    }
    incr placed_pins
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x - $pin_pitch + $group_gap}]
}
# The clock pin covers the first two M6 tracks along the edge, so that the
# block's trunk reaches it from M7 by a via alone. No via inside the slice
# can land on the first track, at the die edge, so the slice's own route
# takes the second. The pin placer puts no pin on a layer parallel to its
# edge, so the shape is written directly.
set clock_tech_layer [[[ord::get_db] getTech] findLayer $clock_layer]
set clock_tracks [lsort -integer [[$block findTrackGrid $clock_tech_layer] getGridY]]
set clock_half   [expr {[$clock_tech_layer getWidth] / 2}]
set clock_pin    [odb::dbBPin_create [$block findBTerm core_clk]]
odb::dbBox_create $clock_pin $clock_tech_layer \
  [expr {round(($clock_x - $clock_length / 2) * $dbu)}] [$die yMin] \
  [expr {round(($clock_x + $clock_length / 2) * $dbu)}] [expr {[lindex $clock_tracks 1] + $clock_half}]
$clock_pin setPlacementStatus FIRM
incr placed_pins

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 912 "floorplan: ports outside every pin group: $unplaced"
}
utl::info FLW 913 "floorplan: $placed_pins pins on the south edge over [format %.1f $span] um"

# ------------------------------------------------------------------------------
# SRAM sub-banks, north edge
# ------------------------------------------------------------------------------
# fakeram_256x64 has all its signal pins on its west edge (M4). The banks stand
# in two mirrored pairs, so that each pin edge faces a channel that holds the
# two read-modify-write pipelines of that pair:
#   bank 0 MY | channel | bank 1 R0, bank 2 MY | channel | bank 3 R0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend macros [list [$inst getName] $inst]
  }
}
if {[llength $macros] != 4} {
  utl::error FLW 914 "floorplan: expected 4 fakeram_256x64, found [llength $macros]"
}
set macros [lsort -dictionary -index 0 $macros]

set master   [[lindex $macros 0 1] getMaster]
set macro_w  [expr {double([$master getWidth]) / $dbu}]
set macro_h  [expr {double([$master getHeight]) / $dbu}]

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

set macro_y  [snap [expr {$core_uy - $macro_h}] $core_ly $row_h]
set middle   [snap [expr {($core_lx + $core_ux) / 2.0}] $core_lx $site_w]
set east_x   [snap [expr {$core_ux - $macro_w}] $core_lx $site_w]
set slots [list \
  [list $core_lx                        MY] \
  [list [expr {$middle - $macro_w}]     R0] \
  [list $middle                         MY] \
  [list $east_x                         R0]]

foreach entry $macros slot $slots {
  lassign $entry name inst
  lassign $slot macro_x orient
  place_macro -macro_name $name -location [list $macro_x $macro_y] -orientation $orient
  utl::info FLW 915 "floorplan: $name at ([format %.3f $macro_x], [format %.3f $macro_y]) $orient"
}
