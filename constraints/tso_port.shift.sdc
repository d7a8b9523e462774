# tso_port, scan shift mode (ps, fF)

# Test clock
# In shift the top drives clk from test_clk, with the PLL bypassed.
create_clock -name clk_test -period 10000 [get_ports clk]
set_clock_uncertainty -setup 200 [get_clocks clk_test]
set_clock_uncertainty -hold 10 [get_clocks clk_test]

# Test inputs
# test_mode holds the reset inactive and opens the clock gates, and scan_en selects the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Boundary drivers and loads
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
set test [at_mean_arrival clk_test]

# Scan chains
set_input_delay {*}$test -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$test -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$test -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min 0 [get_ports {scan_out[*]}]

# Functional ports
# They still reach register inputs and leave from registers while the chains shift.
set functional_inputs [get_ports {rst_n desc_valid desc_data[*] rdreq_ready lane_valid lane_data[*] lane_poison lane_last rpt_ready tx_ready}]
set functional_outputs [get_ports {desc_ready rdreq_valid rdreq_data[*] lane_credit rpt_valid rpt_data[*] tx_valid tx_data[*] tx_bytes[*] tx_start tx_end tx_error}]
set_input_delay {*}$test -max 2000 $functional_inputs
set_input_delay {*}$test -min 0 $functional_inputs
set_output_delay {*}$test -max 2000 $functional_outputs
set_output_delay {*}$test -min 0 $functional_outputs
