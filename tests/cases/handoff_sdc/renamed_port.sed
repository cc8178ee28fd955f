# A port that the netlist does not have.
0,/get_ports {core_rst_n}/s//get_ports {core_reset_n}/
