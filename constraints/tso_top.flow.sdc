# tso_top, read by the layout flow after the functional constraints (ps)

# scan enable and the top's scan inputs
# The flow leaves scan_en and scan_in[19:16] free of case analysis, so that
# their nets get buffer trees and the shift paths get hold repair at the
# core period. The top's chains start on core registers, and scan_en moves
# only while the clocks are stopped, so both are timed to the core clock
# alone. Sign-off does not read this file: its modes hold these inputs by
# case analysis, and its shift mode times them to the test clock.
set flow_scan_inputs [get_ports {scan_en scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 0 $flow_scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $flow_scan_inputs
set_false_path -from $flow_scan_inputs -to [get_clocks {clk_fabric clk_ref}]

# The partitions' scan_en pins are timed in shift alone, against the test
# clock, so the flow only buffers their net.
set_false_path -from [get_ports scan_en] -to [get_pins u_port*/scan_en]
