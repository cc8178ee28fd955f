# ==============================================================================
# tight_clock.sdc : clocks at an eighth of their period
# ==============================================================================
create_clock -name core_clk -period 156 [get_ports core_clk]
create_clock -name cfg_clk  -period 312 [get_ports cfg_clk]
set_input_delay  0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]
