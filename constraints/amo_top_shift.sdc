# ==============================================================================
# amo_top_shift.sdc : scan-shift constraints of the top level
# ==============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

set scan_period   10000
set port_budget   2000
set port_driver   BUFx2_ASAP7_75t_R
set port_load     4
set axil_load     8

# Scan chain 24 runs on cfg_clk, every other chain on core_clk.
set cfg_chain     24

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# Both clock ports carry the 100 MHz scan clock in shift, edge-aligned.
create_clock -name core_clk -period $scan_period -waveform [list 0 [expr {$scan_period / 2}]] [get_ports core_clk]
create_clock -name cfg_clk  -period $scan_period -waveform [list 0 [expr {$scan_period / 2}]] [get_ports cfg_clk]

set_clock_uncertainty -setup 40 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cfg_clk}]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so their own delays get twice the
# cell derate. The bank SRAMs sit inside the slices and match only where their
# Liberty is loaded, which is why the list is checked before use.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------
# The flow times shift paths with the functional constraints and leaves both
# inputs free. Sign-off holds them at 1 in this mode.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
  # Shift requires test_mode = 1, which opens every clock gate and idles the SRAMs.
  set_case_analysis 1 [get_ports test_mode]
  # Shift requires scan_en = 1, which selects scan_in at every scan flop.
  set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
set core_inputs  [get_ports -filter "direction == input" {req0_* req1_* rsp0_* rsp1_* core_rst_n test_mode scan_en}]
set core_outputs [get_ports -filter "direction == output" {req0_* req1_* rsp0_* rsp1_*}]
set axil_inputs  [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]

set core_scan_in  {}
set core_scan_out {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne "scan_in\[$cfg_chain\]"} {
    lappend core_scan_in $port
  }
}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne "scan_out\[$cfg_chain\]"} {
    lappend core_scan_out $port
  }
}
set cfg_inputs    [get_ports [list cfg_rst_n "scan_in\[$cfg_chain\]"]]
set cfg_scan_out  [get_ports "scan_out\[$cfg_chain\]"]

set_driving_cell -lib_cell $port_driver -pin Y [get_ports {core_clk cfg_clk}]
# Each data input is timed at its interface's edge (constraints/input_edge.tcl)
# by the flow's repair, the ECO check and the hand-off file. Sign-off requires
# a driving cell at both min and max, and OpenSTA ignores
# set_input_transition on a port that has one, so the edges replace the driver
# at max only where ::input_edge_timing or TOP_INPUT_EDGES is set. The flow
# reads a copy of this file and finds the edge file by TOP_INPUT_EDGES.
if {[info exists ::env(TOP_INPUT_EDGES)]} {
  set ::input_edge_timing 1
  source $::env(TOP_INPUT_EDGES)
} elseif {[info exists ::input_edge_timing]} {
  source [file join [file dirname [info script]] input_edge.tcl]
}
if {[info exists ::input_edge_timing]} {
  set_driving_cell -min -lib_cell $port_driver -pin Y [all_inputs -no_clocks]
  set_top_input_edges
} else {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs -no_clocks]
}
set_load $port_load [all_outputs]
set_load $axil_load $axil_outputs

# ------------------------------------------------------------------------------
# Port budgets, 20% of the scan period on each side
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

set_input_delay  {*}$core_outside -max $port_budget [concat $core_inputs $core_scan_in]
set_input_delay  {*}$core_outside -min 0            [concat $core_inputs $core_scan_in]
set_output_delay {*}$core_outside -max $port_budget [concat $core_outputs $core_scan_out]
set_output_delay {*}$core_outside -min 0            [concat $core_outputs $core_scan_out]

set_input_delay  {*}$cfg_outside  -max $port_budget [concat $axil_inputs $cfg_inputs]
set_input_delay  {*}$cfg_outside  -min 0            [concat $axil_inputs $cfg_inputs]
set_output_delay {*}$cfg_outside  -max $port_budget [concat $axil_outputs $cfg_scan_out]
set_output_delay {*}$cfg_outside  -min 0            [concat $axil_outputs $cfg_scan_out]
