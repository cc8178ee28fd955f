# ==============================================================================
# amo_top_func.sdc : functional-mode constraints of the top level
# ==============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

set core_period   1250
set cfg_period    2500
set core_input    550
set core_output   500
set axil_budget   1300
set port_driver   BUFx2_ASAP7_75t_R
set port_load     4
set axil_load     8

# Scan chain 24 runs on cfg_clk, every other chain on core_clk.
set cfg_chain     24

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# cfg_clk is core_clk divided by two in the clock controller and reaches the
# block edge-aligned with it. Both are port clocks with rising edges at 0 and
# are timed together as one synchronous pair, so no clock groups are set.
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  -waveform [list 0 [expr {$cfg_period / 2}]]  [get_ports cfg_clk]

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
# The flow leaves test_mode and scan_en free, so that shift paths get hold
# repair. Sign-off holds both at 0 in functional mode, where they are static.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "func"} {
  # Functional operation requires test_mode = 0.
  set_case_analysis 0 [get_ports test_mode]
  # Functional operation requires scan_en = 0.
  set_case_analysis 0 [get_ports scan_en]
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
# core_clk ports
# ------------------------------------------------------------------------------
# Requests and responses face the adjacent packet pipeline.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max $core_input  [concat $core_inputs $core_scan_in]
set_input_delay  {*}$core_outside -min 0            [concat $core_inputs $core_scan_in]
set_output_delay {*}$core_outside -max $core_output [concat $core_outputs $core_scan_out]
set_output_delay {*}$core_outside -min 0            [concat $core_outputs $core_scan_out]

# ------------------------------------------------------------------------------
# cfg_clk ports
# ------------------------------------------------------------------------------
# AXI4-Lite comes from the distant configuration hub.
set cfg_outside [at_mean_arrival cfg_clk]

set_input_delay  {*}$cfg_outside -max $axil_budget $axil_inputs
set_input_delay  {*}$cfg_outside -min 0            $axil_inputs
set_output_delay {*}$cfg_outside -max $axil_budget $axil_outputs
set_output_delay {*}$cfg_outside -min 0            $axil_outputs

set_input_delay  {*}$cfg_outside -max $core_input  $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0            $cfg_inputs
set_output_delay {*}$cfg_outside -max $core_output $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0            $cfg_scan_out
