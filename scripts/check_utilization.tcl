# ==============================================================================
# check_utilization.tcl : slice utilization, top channels and aspect
# ==============================================================================
source [file join [file dirname [info script]] check_common.tcl]

set level              [check_env CHECK_LEVEL]
set utilization_limit  52.0
set channel_limit_um   12.0
set aspect_range       {1.0 1.3}
set block              [check_load utilization/$level [check_env CHECK_ODB]]
set dbu                [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# ------------------------------------------------------------------------------
# Slice: standard cells, taps and macros over the core
# ------------------------------------------------------------------------------
if {$level eq "amo_slice"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[check_master_kind $master] eq "fill"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    check utilization/$level false "no core area" "at most $utilization_limit%"
    check_finish
  }
  set utilization [expr {100.0 * $used / $core_area}]
  set figure "[format %.1f $utilization]% of [format %.0f [expr {$core_area / $dbu / $dbu}]] um2"
  # The limit applies to the routed database. Earlier stages report their own
  # figure so that growth can be tracked.
  if {![check_routed $block]} {
    append figure ", placed figure from an unrouted database"
  }
  check utilization/$level [expr {$utilization <= $utilization_limit}] $figure "at most $utilization_limit%"
  check_finish
}

# ------------------------------------------------------------------------------
# Top: slice array found by query
# ------------------------------------------------------------------------------
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "amo_slice"} {
    if {![$inst isPlaced]} {
      check utilization/$level/slices false "[$inst getName] is not placed" "four placed slices"
      check_finish
    }
    lappend slices $inst
  }
}
check utilization/$level/slices [expr {[llength $slices] == 4}] \
  "[llength $slices] slice instances" "four placed slices"
if {[llength $slices] < 2} {
  check_finish
}

# Channels between facing slices: outlines that overlap along one axis, with
# no third slice between them across the other.
proc between {low high value_low value_high} {
  return [expr {$value_low < $high && $low < $value_high}]
}
set channels {}
foreach first $slices {
  foreach second $slices {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[between [$a xMin] [$a xMax] [$b xMin] [$b xMax]]} {
      set axis vertical_gap
      set low  [expr {min([$a yMax], [$b yMax])}]
      set high [expr {max([$a yMin], [$b yMin])}]
    } elseif {[between [$a yMin] [$a yMax] [$b yMin] [$b yMax]]} {
      set axis horizontal_gap
      set low  [expr {min([$a xMax], [$b xMax])}]
      set high [expr {max([$a xMin], [$b xMin])}]
    } else {
      continue
    }
    set width [expr {$high - $low}]
    set blocked 0
    foreach third $slices {
      if {$third eq $first || $third eq $second} {
        continue
      }
      set c [$third getBBox]
      if {$axis eq "vertical_gap" && [between $low $high [$c yMin] [$c yMax]] &&
          [between [expr {max([$a xMin], [$b xMin])}] [expr {min([$a xMax], [$b xMax])}] [$c xMin] [$c xMax]]} {
        set blocked 1
      }
      if {$axis eq "horizontal_gap" && [between $low $high [$c xMin] [$c xMax]] &&
          [between [expr {max([$a yMin], [$b yMin])}] [expr {min([$a yMax], [$b yMax])}] [$c yMin] [$c yMax]]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend channels [list [$first getName] [$second getName] $width]
    }
  }
}
if {![llength $channels]} {
  check utilization/$level/channels false "no two slices face each other" "at most $channel_limit_um um"
}
foreach channel $channels {
  lassign $channel first second width
  check utilization/$level/channel_${first}_$second \
    [expr {$width >= 0 && $width <= $channel_limit_um * $dbu}] "[um $width] um" "0 to $channel_limit_um um"
}

# ------------------------------------------------------------------------------
# Block outline
# ------------------------------------------------------------------------------
set die    [$block getDieArea]
set long   [expr {max([$die dx], [$die dy])}]
set short  [expr {min([$die dx], [$die dy])}]
set aspect [expr {double($long) / $short}]
lassign $aspect_range low high
check utilization/$level/aspect [expr {$aspect >= $low && $aspect <= $high}] \
  "[format %.3f $aspect] ([um [$die dx]] x [um [$die dy]] um)" "$low to $high"
check_finish
