# Constraints that name a missing port
source constraints/hawfinch_decoder.func.sdc
set_input_delay -clock core_clk -max 3.0 [get_ports no_such_port]
