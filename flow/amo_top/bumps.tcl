# ==============================================================================
# bumps.tcl : bump sites as supply sources for the drop analysis
# ==============================================================================
# Run by 'make run' of ORFS on CHECK_ODB, after the power grid. The bumps of
# each rail stand on a 50 um pitch, VSS offset by half a pitch in both
# directions from VDD. Each bump is given as its pad area on the M9 straps:
# three points along every strap of its net under the pad. The result is the
# [power] table of the sign-off configuration.

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set pitch 50.0
set pad   16.0
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]

# The joint 25 um grid is centred on the die.
set step    [expr {$pitch / 2.0}]
set columns [expr {int(($die_w - $pad) / $step) + 1}]
set rows    [expr {int(($die_h - $pad) / $step) + 1}]
set first_x [expr {($die_w - ($columns - 1) * $step) / 2.0}]
set first_y [expr {($die_h - ($rows - 1) * $step) / 2.0}]

# ------------------------------------------------------------------------------
# M9 straps
# ------------------------------------------------------------------------------
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps($net_name) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  if {![llength $straps($net_name)]} {
    utl::error FLW 1071 "bumps: $net_name has no M9 strap"
  }
}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
puts "BUMPS \[power\]"
foreach net_name {VDD VSS} {
  set points {}
  set bumps 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {(($column + $row) % 2 == 0) != ($net_name eq "VDD")} {
        continue
      }
      set x [expr {$first_x + $column * $step}]
      set y [expr {$first_y + $row * $step}]
      set found 0
      set bump_points {}
      foreach strap $straps($net_name) {
        lassign $strap lx ux ly uy
        set centre [expr {($lx + $ux) / 2.0 / $dbu}]
        if {abs($centre - $x) > $pad / 2.0} {
          continue
        }
        foreach offset {-6.0 0.0 6.0} {
          set point_y [expr {$y + $offset}]
          if {$point_y * $dbu > $ly && $point_y * $dbu < $uy} {
            lappend bump_points [format {["M9", %.3f, %.3f]} $centre $point_y]
            incr found
          }
        }
      }
      if {!$found} {
        utl::error FLW 1072 "bumps: no $net_name strap under the bump at ([format %.1f $x], [format %.1f $y])"
      }
      lappend points [join $bump_points {, }]
      incr bumps
    }
  }
  puts "BUMPS # $net_name: $bumps bumps, 50 um apart"
  puts "BUMPS sources.$net_name = \["
  foreach line $points {
    puts "BUMPS   $line,"
  }
  puts "BUMPS \]"
}
