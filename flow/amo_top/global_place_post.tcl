# ==============================================================================
# global_place_post.tcl : release the channel registers, stitch scan
# ==============================================================================
# The channel registers were held during global placement only. The detailed
# placer legalizes them with the rest.

if {![info exists ::channel_register_names] || ![llength $::channel_register_names]} {
  utl::error FLW 1026 "global place: no channel registers were held"
}
set block [ord::get_db_block]
foreach name $::channel_register_names {
  [$block findInst $name] setPlacementStatus PLACED
}
utl::info FLW 1027 "global place: [llength $::channel_register_names] channel registers released"

source [file join $::env(TOP_FLOW) scan_stitch.tcl]
