# ==============================================================================
# amo_slice_shift.sdc : scan-shift constraints of one slice
# ==============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

set period        10000
set port_budget   2000
set port_load     4
set port_driver   BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# core_clk, carrying the 100 MHz scan clock
# ------------------------------------------------------------------------------
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------
# Shift requires test_mode = 1, which opens every clock gate and idles the SRAMs.
set_case_analysis 1 [get_ports test_mode]
# Shift requires scan_en = 1, which selects scan_in at every scan flop.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
set data_inputs  [get_ports -filter "direction == input" {sreq0_* sreq1_* ctl_* core_rst_n test_mode scan_en scan_in*}]
set data_outputs [get_ports -filter "direction == output" {sreq0_* sreq1_* srsp0_* srsp1_* ctl_* evt_* scan_out*}]

set_driving_cell -lib_cell $port_driver -pin Y [get_ports core_clk]
set_load $port_load $data_outputs

# The top delivers each data input within the slice input edge budget. Sign-off
# requires a driving cell at both min and max, and OpenSTA ignores
# set_input_transition on a port that has one, so the budget replaces the
# driver at max only where ::input_edge_timing is set (the ECO check). The
# flow reads a copy of this file, beside which the budget file is missing.
if {[info exists ::input_edge_timing]} {
  source [file join [file dirname [info script]] input_edge.tcl]
  set_driving_cell -min -lib_cell $port_driver -pin Y $data_inputs
  set_input_transition -max $slice_input_edge $data_inputs
} else {
  set_driving_cell -lib_cell $port_driver -pin Y $data_inputs
}

# ------------------------------------------------------------------------------
# Port budgets, 20% of the scan period on each side
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max $port_budget $data_inputs
set_input_delay  {*}$outside -min 0            $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0            $data_outputs
