# ==============================================================================
# padding.tcl : one site of padding on flops and wide cells
# ==============================================================================
# Sourced before every legalization. Padding lives only in the session, so
# each stage that runs detailed_placement must set it again.

# Flip-flops (a clock-to-output arc) and cells with five or more signal pins.
proc padded_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore] || [$master getType] ne "CORE"} {
        continue
      }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signal_pins
        }
      }
      set flip_flop 0
      if {[$master isSequential]} {
        foreach cell [get_lib_cells -quiet */[$master getName]] {
          foreach arc_set [$cell timing_arc_sets] {
            if {[$arc_set role] eq "Reg Clk to Q"} {
              set flip_flop 1
            }
          }
        }
      }
      if {$flip_flop || $signal_pins >= 5} {
        lappend names [$master getName]
      }
    }
  }
  return [lsort -unique $names]
}

set padded [padded_masters]
if {![llength $padded]} {
  utl::error FLW 931 "padding: no flip-flop or five-pin cell among the loaded masters"
}
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 932 "padding: one site each side on [llength $padded] masters"
