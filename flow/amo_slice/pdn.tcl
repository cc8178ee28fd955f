# ==============================================================================
# pdn.tcl : power grid of the slice, M1 to M6
# ==============================================================================

source [file join $::env(FLOW_LIB) reserved_band.tcl]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2, upright M5 straps, and M6 straps that carry the supply
# pins for the top, which joins them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Each M6 pair sits in the free tracks of a reserved-band period, three periods
# apart, so no strap covers a reserved track.
set m6_pair [reserved_band_free_pair M6 0.288 0.096]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch [expr {3 * [lindex $m6_pair 1]}] -offset [lindex $m6_pair 0]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The macros have their supply pins on M4, crossed by the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
