# Functional constraints with two faults: a name that matches nothing, and an output
# left without a delay
source constraints/tso_port.func.sdc
set_false_path -from [get_ports no_such_port]
unset_output_delay -clock clk_core [get_ports tx_valid]
