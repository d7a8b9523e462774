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
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[flow_hook clock_tree_options]
connect_supplies
scan_reorder_by_leaf $scan_first_stages

# Port budgets on the built tree
estimate_parasitics -placement
read_constraints_on_tree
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
