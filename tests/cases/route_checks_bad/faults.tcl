# The routing and clock checks on the routed partition with a fault of each kind planted:
# a piece of M3 across three signal nets, and a port register clocked late through a chain
# of four buffers

source flow/lib/setup.tcl
open_stage $flow_results/6_final.odb {slow fast}

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M3]
set signals [lmap net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set net
}]
foreach net [lrange $signals 100 102] {
  odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $layer 50000 50000 50200 60000 STRIPE
}
drt::check_drc -output_file $flow_reports/$flow_stage.drc.rpt
set flow_drc_count [drc_count $flow_reports/$flow_stage.drc.rpt]
set flow_antenna_count [check_antennas]

estimate_parasitics -placement
read_constraints_on_tree
set register [lindex [lsort [port_registers $clock_port_inputs $clock_port_outputs]] 0]
set pin [get_pins $register/CLK]
lassign [[$block findInst [string map {[ \[ ] \]} $register]] getLocation] x y
remove_fillers
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name late_clock -net_name late_clock \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "clocked late: $register"
detailed_placement
estimate_parasitics -placement
set flow_clock_offset [report_clock_tree $flow_stage $clock_name $clock_port_inputs $clock_port_outputs]

finish_stage $flow_stage {clock routing}
