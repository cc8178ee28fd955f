# ==============================================================================
# picture.tcl : layout pictures of a placed block
# ==============================================================================
# Run as 'openroad -gui' with QT_QPA_PLATFORM=offscreen. CHECK_ODB names the
# database, PICTURE the PNG. The eight largest units are coloured by the first
# level of their instance names, and a second picture shows the estimated
# congestion.

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set area  [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Wires of a routed block, with PICTURE_WIRES set.
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
}

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^([^/]+)/} $name -> unit]} {
    dict incr units $unit
  }
}
set ranked {}
dict for {unit count} $units {
  lappend ranked [list $unit $count]
}
set group 0
foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 7] {
  set unit [lindex $entry 0]
  # The selection pattern takes no escapes, so escaped brackets become wildcards.
  set pattern [string map {\\ ? [ ? ] ?} $unit]
  select -type Inst -name "${pattern}/*" -highlight $group
  puts "picture: highlight group $group is $unit ([dict get $units $unit] cells)"
  incr group
}
gui::clear_selections
save_image -area $area -width 600 $::env(PICTURE)

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
gui::clear_highlights -1
gui::set_heatmap RUDY rebuild
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 600 [file rootname $::env(PICTURE)]_rudy.png

exit
