# ==============================================================================
# pdn.tcl : power grid of the top, M1 to M9
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------
# Rails where the strip and the channels have rows, upright M7 straps over
# the whole core, M8 across them, and M9 straps that carry the bumps. The
# block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.352 -pitch 5.376 -offset 1.008
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.2   -pitch 10.8  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0   -offset 2.0

# The rails reach M7 through a via stack. pdngen's default cut arrays break
# the V6 and V8 spacing rules, hence the cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------
# Each slice brings its supply on horizontal M6 straps, which the M7 straps
# cross. The abstract obstructs M1 to M6 elsewhere, so no top rail or stack
# enters a slice.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells amo_slice \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------------------
# Reorder-buffer SRAMs
# ------------------------------------------------------------------------------
# The macro's supply pins are M4 rails across its width, reached from the M7
# straps above it.
define_pdn_grid -name rob_sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid rob_sram -layers {M4 M7} -cut_pitch {0.078 0.078}
