# ==============================================================================
# late_slices.sdc : slice clocks held back by a derated trunk buffer
# ==============================================================================
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name cfg_clk  -period 2500 [get_ports cfg_clk]
set_input_delay  0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]
set_timing_derate -late -cell_delay 20 [get_cells slice_clock_root]
