# Port constraints with a line that names a missing port

source constraints/afwd_port.func.sdc

# reset input under an old name
set_input_delay 0 -clock core_clk_aon [get_ports core_reset_n]
