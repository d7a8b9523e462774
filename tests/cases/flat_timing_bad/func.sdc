# tiny_top, functional mode (ps, fF)

# core clock and the MAC clocks forwarded from it
create_clock -name clk_core -period 853 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
create_generated_clock -name clk_mac0 -combinational -source [get_pins u_pll/clk_out] \
  -master_clock clk_core -divide_by 1 [get_ports mac0_clk]
create_generated_clock -name clk_mac1 -combinational -source [get_pins u_pll/clk_out] \
  -master_clock clk_core -divide_by 1 [get_ports mac1_clk]

# reference clock
create_clock -name clk_ref -period 6400 [get_ports ref_clk]
set_clock_uncertainty -setup 200 [get_clocks clk_ref]
set_clock_uncertainty -hold 10 [get_clocks clk_ref]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# frame ports
# d1 carries 800 ps outside, which leaves u_port1 too little of the period. The 60 ps
# minimum covers the partitions' own clock buffer.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 340 [get_ports d0]
set_input_delay {*}$core -max 800 [get_ports d1]
set_input_delay {*}$core -min 60 [get_ports {d0 d1}]
set_output_delay {*}$core -max 340 [get_ports {tx0_valid tx1_valid}]
set_output_delay {*}$core -min 0 [get_ports {tx0_valid tx1_valid}]
