# A command that no timer knows.
$a\
set_input_budget 500 [get_ports {core_rst_n}]
