# tso_port, functional mode (ps, fF)

# Core clock
create_clock -name clk_core -period 853 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Test inputs
# test_mode and scan_en are 0 in functional operation. The shift mode times the scan paths.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Boundary drivers and loads
# Every neighbour at the top sits next to the partition edge.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Band interfaces
# These ports meet registers in the top's band above the top edge. The top's share is
# 300 ps: a band register's clock to output (60 ps with derate), up to 60 um of band wire
# with its buffers (60 ps) and 30 ps of skew between the two trees around the mean, doubled
# because the band is placed after the partition. The partition keeps 523 ps a path.
set band_inputs [get_ports {desc_valid desc_data[*] rdreq_ready lane_valid lane_data[*] lane_poison lane_last rpt_ready}]
set band_outputs [get_ports {desc_ready rdreq_valid rdreq_data[*] lane_credit rpt_valid rpt_data[*]}]
set_input_delay {*}$core -max 300 $band_inputs
set_input_delay {*}$core -min 0 $band_inputs
set_output_delay {*}$core -max 300 $band_outputs
set_output_delay {*}$core -min 0 $band_outputs

# Frame port
# The top's frame ports carry 340 ps outside the die. The top adds its port buffer and
# under 20 um of wire from the partition's bottom edge, about 50 ps, so the partition's
# tx_* budget is 390 ps and 433 ps stay inside.
#
# tx_ready reaches only the frame output's read pointer, occupancy and send-end flops, a
# few gates from the pin, and the top must land it between their hold and setup. Those
# flops sit about 40 ps before the mean arrival at SS with the slow derate and 27 ps after
# it at FF with the fast one, and their shortest paths are one or two gates. At 390 ps
# synthesis let the longest grow to 410 ps at SS, so the top met neither setup (-13 ps)
# nor hold (-60 ps). So the partition takes tx_ready at 565 ps, which keeps its paths
# short, and holds its flops to the mean arrival. Held 50 ps past it, its own repair
# stopped 49 ps short where setup had 15 ps left. Held 10 ps past, as up to release 1.2,
# the crosstalk estimate left no window at all: its hold pads at FF cost twice their delay
# in setup at SS, and the read pointer missed one side or the other by 1 to 24 ps in every
# trial. The top pads those 10 ps on its own side, where tx_ready's hold had 6 to 16 ps
# to spare under the estimate in release 1.2.
set frame_inputs [get_ports tx_ready]
set frame_outputs [get_ports {tx_valid tx_data[*] tx_bytes[*] tx_start tx_end tx_error}]
set_input_delay {*}$core -max 565 $frame_inputs
set_input_delay {*}$core -min 0 $frame_inputs
set_output_delay {*}$core -max 390 $frame_outputs
set_output_delay {*}$core -min 0 $frame_outputs

# Scan ports
# They carry no function here but stay timed like the band, since they run through it.
# scan_en gets a delay too, for a flow that leaves it free of case analysis.
set_input_delay {*}$core -max 300 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Core reset
# rst_n is asserted and released by the top without regard to clk, and only the
# partition's reset synchronizer takes it. It is bounded by one period, with no hold check.
set_max_delay 853 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
