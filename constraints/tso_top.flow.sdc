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
# The scan inputs are held 35 ps further: sign-off's shift mode takes the
# first registers on the test clock, whose tree reaches them a few ps
# after the core clock's mean, and with 0 here three of them missed hold
# by up to 2.6 ps at FF. Once the chains were walked leaf by leaf, the
# first register of chain 17 sat on a leaf that the test clock reaches
# 91 ps after its mean at FF, and held 10 and 20 ps it kept only -1.1 and
# +1.8 ps of hold there, against the release's +5.
set flow_scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 0 $flow_scan_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min -35 [get_ports {scan_in[*]}]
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
# the host outputs 115 ps past the edge in the functional mode, which pads
# them for shift; their setup budget (500 and 450 ps of the fabric clock's
# 1,000) has room for it. Flat timing takes the partitions' registers into
# the mean arrival too, which comes later there: at 50 ps these outputs met
# shift hold by 50 ps at FF with the partitions' timing views and missed it
# by 34 ps flat. Once the repair stopped padding ends that met its margin,
# 90 ps left them 14 ps short in flat timing at FF, so they were held 115.
# In release 1.2's first run 115 left them 29.7 ps (rdreq), 35.9 (rpt) and 37.0
# (desc_ready) of flat shift hold at FF, but only 1.5 ps of flat functional
# setup at SS on rdreq_data[28] (13.4 on rpt_data[37]), where flat timing
# takes the reference register's early arrival and sign-off its late one
# (32.0 ps there). So they are held 100, which gives 15 ps of the flat
# shift hold at FF back to the setup, whose delay cells are slower at SS.
set_output_delay {*}[at_mean_arrival clk_fabric] -min -100 [get_ports {rdreq_valid rdreq_data[*] desc_ready rpt_valid rpt_data[*]}]

# Hold margins at sign-off
# The flow's repair holds 8 ps of hold in hand, but flat timing left the
# completions into the register files at -0.5 ps in shift, and the MAC
# launches txN_ready on its forwarded clock, which lands up to 10 ps
# before the partition's frame registers at FF once routed (up to 30 ps
# allowed). Both have setup to spare, so the flow holds them further: the
# completions 8 ps, txN_ready 5 ps. txN_ready's window is narrow, since a
# forwarded clock that lands late (22 ps at SS on port 3) costs its setup
# as much: held 15 ps further, it left 9.6 ps of flat setup at SS, which
# that late clock took; held 40 ps, it missed.
set_input_delay {*}[at_mean_arrival clk_core] -min -5 [get_ports {tx*_ready}]
set_input_delay {*}[at_mean_arrival clk_fabric] -min -8 [get_ports {cpl_valid cpl_tag[*] cpl_data[*] cpl_poison}]

# Setup margins on the top's output ports
# Flat timing takes a port's reference register at its early arrival, less
# the common clock path, where sign-off takes its late arrival: without
# this setting (run area-F) the frame outputs kept 9.8 ps of setup in the
# flow, 27.2 ps at sign-off and 5.5 ps flat (tx3_data[116] at SS), the host
# outputs 11.6 ps flat (rdreq_data[28]); with it (area-H) flat setup is
# 15.2 ps. The flow repairs them 15 and 10 ps further, so that both
# readings keep the release's 10 ps.
set_output_delay {*}[at_mean_arrival clk_core] -max 355 [get_ports {tx*_valid tx*_data[*] tx*_bytes[*] tx*_start tx*_end tx*_error}]
set_output_delay {*}[at_mean_arrival clk_fabric] -max 510 [get_ports {rdreq_valid rdreq_data[*]}]
