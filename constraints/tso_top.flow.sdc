# tso_top, read by the layout flow after the functional constraints (ps)

# scan enable and scan inputs
# The flow leaves scan_en and scan_in[19:0] free of case analysis, so that
# their nets get buffer trees and the shift paths get hold repair at the
# core period. The top's chains (scan_in[19:16]) and the partitions' chains
# (scan_in[15:0], straight to the partitions' pins) start on core
# registers, and scan_en moves only while the clocks are stopped, so all
# are timed to the core clock alone. Sign-off does not read this file: its
# modes hold these inputs by case analysis, and its shift mode times them
# to the test clock.
set flow_scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 0 $flow_scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $flow_scan_inputs
set_false_path -from $flow_scan_inputs -to [get_clocks {clk_fabric clk_ref}]

# The partitions' scan_en pins are timed in shift alone, against the test
# clock, so the flow only buffers their net.
set_false_path -from [get_ports scan_en] -to [get_pins u_port*/scan_en]

# Host outputs in shift
# In shift the host outputs, launched on the fabric tree, and the completion
# inputs, taken by the register files on the fabric tree's write clock, both
# count from the mean arrival of all the test clock's registers, most of them
# on the core tree. With the fabric tree 80 ps later than the core's at both
# corners, the outputs' shift hold met by 50 ps at FF and the completions'
# missed by 29 ps; their setup into the register files has no room for
# padding. So the fabric tree comes closer to the core's, and the flow holds
# the host outputs 90 ps past the edge in the functional mode, which pads
# them for shift; their setup budget (500 and 450 ps of the fabric clock's
# 1,000) has room for it. Flat timing takes the partitions' registers into
# the mean arrival too, which comes later there: at 50 ps these outputs met
# shift hold by 50 ps at FF with the partitions' timing views and missed it
# by 34 ps flat.
set_output_delay {*}[at_mean_arrival clk_fabric] -min -90 [get_ports {rdreq_valid rdreq_data[*] desc_ready rpt_valid rpt_data[*]}]

# Thin hold margins at sign-off
# The flow's repair holds 6 ps of hold in hand, but sign-off's own
# extraction left txN_ready into u_port0 at -0.5 ps at FF, and flat timing
# left the completions into the register files at -0.5 ps in shift. Both
# have setup to spare (about 20 ps at SS), so the flow holds them 8 ps
# further.
set_input_delay {*}[at_mean_arrival clk_core] -min -8 [get_ports {tx*_ready}]
set_input_delay {*}[at_mean_arrival clk_fabric] -min -8 [get_ports {cpl_valid cpl_tag[*] cpl_data[*] cpl_poison}]
