# tso_port clock tree and the timing repair behind it
#
# clk_core is built to the slew limit at the slow corner. The port delays then move onto
# the built tree, and setup and hold are repaired at the slow and fast corners together.

source flow/lib/setup.tcl
open_stage $flow_results/3_2_place.odb {slow fast}
read_constraints
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Clock wires
# The platform prices clock wires at about 51 ohm/um, but the tree is routed mostly on M5,
# which has 19.
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# Tree
# The SRAMs stay on the register tree. The builder gives each its own leaf and brings its
# clock pin within a few ps of the registers' mean, where the 50 ps hold of its inputs
# costs the fewest buffers (see the clock report).
flow_hook tree_begin
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[flow_hook clock_tree_options]
flow_hook tree_end
connect_supplies
scan_reorder_by_leaf $scan_first_stages
scan_protect_outputs

# Port budgets on the built tree
estimate_parasitics -placement
read_constraints_on_tree

# Frame ready registers
# tx_ready reaches a few registers of the frame output through two or three gates, and its
# budget counts from the register nearest the mean arrival, which sits behind a clock gate.
# The gated branch slows about twice from FF to SS and the deep leaves of the ungated tree
# only 1.4 times, so these registers came 28 ps after that register at FF and 44 ps before
# it at SS. Their hold at FF then needed pads that cost twice as much setup at SS, more
# than the crosstalk estimate left. Each gets a buffer of its own, fed from a tree net
# higher up, until its FF arrival is no later than the reference register's.
set frame_reference [lindex [at_mean_arrival $clock_name] 3]
set frame_mean_fast [clock_pin_arrival $frame_reference fast $clock_name]
set frame_registers {}
foreach path_end [find_timing_paths -from [get_ports $clock_frame_inputs] -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$path_end endpoint]
  if {![get_property $pin is_port]} {
    dict set frame_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set block [ord::get_db_block]
set frame_count 0
foreach name [dict keys $frame_registers] {
  set inst [$block findInst [string map {\\ {}} $name]]
  set clock_iterm [$inst findITerm CLK]
  set clock_pin [get_pins $name/CLK]
  set start [clock_pin_arrival $clock_pin fast $clock_name]
  if {$start <= $frame_mean_fast + $clock_frame_tolerance} continue
  set leaf_driver [[net_driver [$clock_iterm getNet]] getInst]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $clock_frame_buffer] frame_clock$frame_count]
  set tap_net [odb::dbNet_create $block frame_clock${frame_count}_net]
  [$tap findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$tap findITerm Y] connect $tap_net
  $clock_iterm connect $tap_net
  $tap setLocation {*}[lrange [$clock_iterm getAvgXY] 1 2]
  $tap setPlacementStatus PLACED
  connect_supplies
  estimate_parasitics -placement
  while {[clock_pin_arrival $clock_pin fast $clock_name] > $frame_mean_fast + $clock_frame_tolerance} {
    set net [[$tap findITerm A] getNet]
    set driver [[net_driver $net] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    [$tap findITerm A] connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement

    # A port register stays within the window around the mean at every corner.
    foreach corner {slow fast} {
      if {abs([clock_pin_arrival $clock_pin $corner $clock_name] - [mean_clock_arrival $clock_name $corner]) \
          > $clock_port_window - $clock_frame_window_margin} {
        [$tap findITerm A] connect $net
        estimate_parasitics -placement
        break
      }
    }
    if {[[$tap findITerm A] getNet] eq $net} break
  }
  puts [format "%s from %s: %.1f ps at FF (from %.1f), %.1f at SS, the reference register at %.1f and %.1f" \
    $name [[[$tap findITerm A] getNet] getName] [clock_pin_arrival $clock_pin fast $clock_name] $start \
    [clock_pin_arrival $clock_pin slow $clock_name] $frame_mean_fast [clock_pin_arrival $frame_reference slow $clock_name]]
  incr frame_count
}
report_clock_tree ${flow_stage}_tree $clock_name $clock_port_inputs $clock_port_outputs
report_corners ${flow_stage}_tree

# Repair
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
buffer_bare_ports
detailed_placement
check_placement -verbose -report_file_name $flow_reports/$flow_stage.placement.rpt

estimate_parasitics -placement
set flow_clock_offset [report_clock_tree $flow_stage $clock_name $clock_port_inputs $clock_port_outputs]
save_stage $flow_stage
report_stage $flow_stage
report_corners $flow_stage
report_worst_paths $flow_stage 20
finish_stage $flow_stage {sdc timing macros supplies_legal clock}
