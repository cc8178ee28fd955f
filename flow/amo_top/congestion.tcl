# ==============================================================================
# congestion.tcl : trial global route of the placed top
# ==============================================================================
# Run by 'make run' of ORFS on CHECK_ODB. Nothing is written back. The count
# at the west mouth of the horizontal channel takes every net whose guides
# cross the west edge of the slice array between the slice rows.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_place.rpt -verbose

# ------------------------------------------------------------------------------
# West mouth of the horizontal channel
# ------------------------------------------------------------------------------
set west_x   {}
set rows_y   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "amo_slice"} {
    continue
  }
  set box [$inst getBBox]
  lappend west_x [$box xMin]
  lappend rows_y [$box yMin] [$box yMax]
}
set cut_x [tcl::mathfunc::min {*}$west_x]
set rows_y [lsort -integer -unique $rows_y]
set channel_ly [lindex $rows_y 1]
set channel_uy [lindex $rows_y 2]

set crossing [dict create]
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $cut_x && [$box xMax] > $cut_x &&
        [$box yMin] < $channel_uy && [$box yMax] > $channel_ly} {
      lappend layers [[$guide getLayer] getName]
    }
  }
  if {[llength $layers]} {
    incr nets
    foreach layer [lsort -unique $layers] {
      dict incr crossing $layer
    }
  }
}

set height [expr {double($channel_uy - $channel_ly) / $dbu}]
puts "congestion: $nets nets cross the channel's west mouth ([format %.2f $height] um)"
puts [format "%-6s %8s %8s" layer nets tracks]
foreach layer [lsort [dict keys $crossing]] {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set tracks "-"
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set tracks [expr {int($height * $dbu / [$tech_layer getPitchY])}]
  }
  puts [format "%-6s %8d %8s" $layer [dict get $crossing $layer] $tracks]
}
