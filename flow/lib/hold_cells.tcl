# ==============================================================================
# hold_cells.tcl : free the delay cells for hold repair
# ==============================================================================
# The platform bars every cell with 'xp' in its name, the HB delay cells
# among them. Without them hold repair strings buffers on every short scan
# path. The stages read DONT_USE_CELLS after their first hook, so the list is
# written out by name without the HB cells, and they are freed in the session.

set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet $pattern] {
    set name [get_name $cell]
    if {![string match HB* $name]} {
      lappend barred $name
    }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]

set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
if {![llength $delay_cells]} {
  utl::error FLW 943 "hold_cells: no HB delay cell is loaded"
}
unset_dont_use $delay_cells
utl::info FLW 944 "hold_cells: [llength $delay_cells] delay cells free, [llength $::env(DONT_USE_CELLS)] cells barred"
