# ==============================================================================
# trunk_release.tcl : held clock trunk back to ordinary nets
# ==============================================================================

source [file join $::env(FLOW_LIB) trunk_hold.tcl]

trunk_hold_release $::trunk_held
utl::info FLW 1236 "trunk release: [expr {[llength $::trunk_held] - 1}] trunk nets connected again"
