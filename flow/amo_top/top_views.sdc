# ==============================================================================
# top_views.sdc : top constraints for writing its timing views
# ==============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

# As for the slice views, no driving cell, derate or uncertainty, since the
# chip sets its own. cfg_clk reaches the block edge-aligned with core_clk.
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name cfg_clk  -period 2500 [get_ports cfg_clk]

set_input_delay  -clock core_clk 0 [get_ports -filter "direction == input" {req0_* req1_* rsp0_* rsp1_* core_rst_n}]
set_output_delay -clock core_clk 0 [get_ports -filter "direction == output" {req0_* req1_* rsp0_* rsp1_*}]
set_input_delay  -clock cfg_clk  0 [get_ports -filter "direction == input" {axil_* cfg_rst_n}]
set_output_delay -clock cfg_clk  0 [get_ports -filter "direction == output" axil_*]

# Setup arcs are taken at each interface's input edge, which the view also
# sets as the transition limit of its input pins, and hold arcs at an ideal
# edge. The clock pins get no limit of their own.
source [file join [file dirname [info script]] .. .. constraints input_edge.tcl]
set_top_input_edges

# Functional views. Scan is the chip's test mode and is not modelled.
set_case_analysis 0 [get_ports {test_mode scan_en}]
