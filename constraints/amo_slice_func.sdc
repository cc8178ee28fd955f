# ==============================================================================
# amo_slice_func.sdc : functional-mode constraints of one slice
# ==============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

set period        1250
set port_budget   500
set port_load     4
set port_driver   BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# core_clk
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
# Port budgets, 40% of the period on each side
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max $port_budget $data_inputs
set_input_delay  {*}$outside -min 0            $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0            $data_outputs
