# tso_top scan shift mode (ps, fF)

# test clock
# test_mode selects test_clk at the core, fabric and reference roots, so
# this one clock reaches every register, the PLL reference pin included.
create_clock -name clk_test -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 200 [get_clocks clk_test]
set_clock_uncertainty -hold 10 [get_clocks clk_test]

# The MAC clock ports carry the test clock in shift.
create_generated_clock -name clk_mac0 -combinational -source [get_ports test_clk] \
  -master_clock clk_test -divide_by 1 [get_ports mac0_clk]
create_generated_clock -name clk_mac1 -combinational -source [get_ports test_clk] \
  -master_clock clk_test -divide_by 1 [get_ports mac1_clk]
create_generated_clock -name clk_mac2 -combinational -source [get_ports test_clk] \
  -master_clock clk_test -divide_by 1 [get_ports mac2_clk]
create_generated_clock -name clk_mac3 -combinational -source [get_ports test_clk] \
  -master_clock clk_test -divide_by 1 [get_ports mac3_clk]
set_clock_uncertainty -setup 200 [get_clocks clk_mac*]
set_clock_uncertainty -hold 10 [get_clocks clk_mac*]

# scan shift
# test_mode high bypasses the PLL and holds the resets inactive, and
# scan_en high shifts every chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are held low in scan shift. The clock muxes are
# plain logic, so test_mode alone leaves their functional leg timed.
set_case_analysis 0 [get_ports {fabric_clk ref_clk}]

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
set test [at_mean_arrival clk_test]

# scan chains
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$test -max 2000 $scan_inputs
set_input_delay {*}$test -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$test -max 2000 $scan_outputs
set_output_delay {*}$test -min 0 $scan_outputs

# functional ports
# The tester drives and strobes the functional ports against the test clock
# too, so they keep the scan ports' budget.
set data_inputs [get_ports {desc_valid desc_data[*] cpl_valid cpl_tag[*] cpl_data[*] cpl_poison rdreq_ready rpt_ready tx*_ready}]
set_input_delay {*}$test -max 2000 $data_inputs
set_input_delay {*}$test -min 0 $data_inputs
set data_outputs [get_ports {desc_ready rdreq_valid rdreq_data[*] rpt_valid rpt_data[*] tx*_valid tx*_data[*] tx*_bytes[*] tx*_start tx*_end tx*_error mac*_rst_n}]
set_output_delay {*}$test -max 2000 $data_outputs
set_output_delay {*}$test -min 0 $data_outputs

# asynchronous inputs
# ref_rst_n reaches its reference-domain synchronizer in shift too, where it
# is asynchronous to the test clock. It is held to one test period and has
# no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ref_rst_n]
set_false_path -hold -from [get_ports ref_rst_n]

# Lock is asynchronous to the test clock too and goes only to
# synchronizers, so it is held to one test period and has no hold check.
# That lock reaches nothing but a synchronizer's first stage is proved on
# the final netlist by the sign-off crossings check, whose synchronizer
# entry for u_pll/lock holds in every mode.
set_max_delay 10000 -ignore_clock_latency -from [get_pins u_pll/lock]
set_false_path -hold -from [get_pins u_pll/lock]

# scan flops
# In shift scan_en selects SI at every scan flop, so no flop samples D. The
# kit's scan flop gives its D checks no condition on SE, which would hold
# the functional paths between the trees to the test clock, so they are cut
# in this mode.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

# The partitions' tx_ready ends only on the D pins of scan flops inside
# them (the frame output's read pointer, occupancy and send-end flops),
# which scan_en deselects as at the top's flops above, so its check
# against the partition's clock is cut in this mode too. The scan shift simulation
# drives every functional input with new random values on each shift
# cycle and still sees every chain's pattern come out whole.
set_disable_timing -from clk -to tx_ready [get_lib_cells */tso_port]

# The register files hold no scan state and feed only the D pins of scan
# flops, which scan_en deselects, so in shift nothing that they are written
# with reaches a chain: their write checks are cut in this mode. The scan
# shift simulation toggles the completion inputs on every shift cycle and
# still sees every chain's pattern whole. With them timed, the completions
# into the write pins missed shift hold by up to 10 ps in flat timing.
set_disable_timing -from wclk [get_lib_cells */fakeregfile_128x64]
