# tso_top functional mode (ps, fF)

# core clock
# The PLL is a black box with no arc from ref_clk, so the core clock is
# created on its output pin. It reaches the registers through the
# lock-qualified clock gate and the test mux.
create_clock -name clk_core -period 853 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Each MAC receives the core clock on macN_clk. A generated clock on the
# port gives the forwarded edge its own latency. It is combinational so
# that its latency is traced through the clock gate's clock arc and never
# through the gate's enable register.
create_generated_clock -name clk_mac0 -combinational -source [get_pins u_pll/clk_out] \
  -master_clock clk_core -divide_by 1 [get_ports mac0_clk]
create_generated_clock -name clk_mac1 -combinational -source [get_pins u_pll/clk_out] \
  -master_clock clk_core -divide_by 1 [get_ports mac1_clk]
create_generated_clock -name clk_mac2 -combinational -source [get_pins u_pll/clk_out] \
  -master_clock clk_core -divide_by 1 [get_ports mac2_clk]
create_generated_clock -name clk_mac3 -combinational -source [get_pins u_pll/clk_out] \
  -master_clock clk_core -divide_by 1 [get_ports mac3_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_mac*]
set_clock_uncertainty -hold 10 [get_clocks clk_mac*]

# fabric clock
create_clock -name clk_fabric -period 1000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [get_clocks clk_fabric]

# reference clock
create_clock -name clk_ref -period 6400 [get_ports ref_clk]
set_clock_uncertainty -setup 200 [get_clocks clk_ref]
set_clock_uncertainty -hold 10 [get_clocks clk_ref]

# functional operation
# test_mode low selects the functional clock at every test mux and lets the
# resets through, and scan_en is low outside scan shift.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The test clock and the scan inputs are held low outside scan. The clock
# muxes are plain logic, so test_mode alone leaves their test leg timed.
set_case_analysis 0 [get_ports test_clk]
set_case_analysis 0 [get_ports {scan_in[*]}]

# The partitions tie tx_error low, since no frame leaves with an error, so
# the frame ports' error bits carry no timed path.
set_case_analysis 0 [get_pins u_port*/tx_error]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# completions and read requests
set fabric [at_mean_arrival clk_fabric]
set host_inputs [get_ports {cpl_valid cpl_tag[*] cpl_data[*] cpl_poison rdreq_ready}]
set_input_delay {*}$fabric -max 500 $host_inputs
set_input_delay {*}$fabric -min 0 $host_inputs
set host_outputs [get_ports {rdreq_valid rdreq_data[*]}]
set_output_delay {*}$fabric -max 500 $host_outputs
set_output_delay {*}$fabric -min 0 $host_outputs

# descriptors and reports
set queue_inputs [get_ports {desc_valid desc_data[*] rpt_ready}]
set_input_delay {*}$fabric -max 450 $queue_inputs
set_input_delay {*}$fabric -min 0 $queue_inputs
set queue_outputs [get_ports {desc_ready rpt_valid rpt_data[*]}]
set_output_delay {*}$fabric -max 450 $queue_outputs
set_output_delay {*}$fabric -min 0 $queue_outputs

# frame ports
set core [at_mean_arrival clk_core]
set frame_inputs [get_ports {tx*_ready}]
set_input_delay {*}$core -max 340 $frame_inputs
set_input_delay {*}$core -min 0 $frame_inputs
set frame_outputs [get_ports {tx*_valid tx*_data[*] tx*_bytes[*] tx*_start tx*_end tx*_error}]
set_output_delay {*}$core -max 340 $frame_outputs
set_output_delay {*}$core -min 0 $frame_outputs

# clock crossings
# Every crossing between the core and fabric clocks, and between the fabric
# and reference clocks, goes through a synchronizer, a Gray-pointer FIFO or
# a request/acknowledge handshake. Its paths are held to the faster clock's
# period, counted without clock latency, so that a pointer or a request
# settles within one capture cycle. Their hold checks are dropped because
# the two clocks have no fixed phase. The core and reference clocks meet
# only through the fabric domain.

# core to fabric, bounded by the core period
set_max_delay 853 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# fabric to core, bounded by the core period
set_max_delay 853 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# fabric to reference, bounded by the fabric period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_ref]

# reference to fabric, bounded by the fabric period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_fabric]

# asynchronous inputs and outputs
# The reset inputs are asserted asynchronously and released through a
# synchronizer in each domain. They are held to the core period, the
# shortest they reach, and have no hold check because no clock launches
# them.
set_max_delay 853 -ignore_clock_latency -from [get_ports {fabric_rst_n core_rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {fabric_rst_n core_rst_n ref_rst_n}]

# The MAC resets are asynchronous resets of the MACs, each released by a
# synchronizer on the MAC's side. They are held to the core period, and
# have no hold check because the MAC does not sample them on a clock edge.
set_max_delay 853 -ignore_clock_latency -to [get_ports mac*_rst_n]
set_false_path -hold -to [get_ports mac*_rst_n]

# Lock is asynchronous to every clock and goes only to synchronizers, so it
# is held to the core period and has no hold check.
set_max_delay 853 -ignore_clock_latency -from [get_pins u_pll/lock]
set_false_path -hold -from [get_pins u_pll/lock]
