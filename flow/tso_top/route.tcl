# tso_top routing: global and detailed route with repair, then fill, checks and extraction

source flow/lib/setup.tcl
source flow/lib/route.tcl
source flow/$flow_block/checks.tcl
set step $::env(FLOW_STEP)

if {$step eq "global"} {
  open_routing $flow_results/4_1_cts.odb
  set congested [route_global]

  # Repair on the routes
  estimate_parasitics -global_routing
  report_corners ${flow_stage}_routes
  global_route -start_incremental

  # Forwarded clocks on the routes
  # The clock tree step brings each macN_clk to the partition's port registers on wires
  # estimated at M5, but the long branches route higher and faster: routed, the ports came
  # 95 to 114 ps before the registers at SS. On the global routes each port gets delay
  # buffers at the head of its branch until it meets the registers' time, less the drift
  # from the global to the detailed routes: aligned to the registers' time itself, the
  # routed ports came 9 to 29 ps later than the global routes had them (-4 ps once).
  foreach index {0 1 2 3} {
    set head [get_pins mac${index}_branch0/A]
    set delays 0
    while {$delays < 40} {
      set target [expr {[clock_pin_arrival [get_pins u_port$index/clk] slow clk_core] + $partition_clock_latency \
        - [lindex $forwarded_clock_route_drift $index]}]
      set arrival [port_arrival mac${index}_clk]
      if {$target - $arrival <= $clock_delay_tolerance} break
      set location [[[ord::get_db_block] findInst mac${index}_branch0] getLocation]
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list $head] \
        -location [lmap value $location { ord::dbu_to_microns $value }] \
        -buffer_name mac${index}_route_delay -net_name mac${index}_route_delay_net
      estimate_parasitics -global_routing
      incr delays
    }
    puts [format "mac%d_clk on the routes: %d delay buffers, arrival %.1f ps against %.1f at the frame registers" \
      $index $delays $arrival $target]
  }

  repair_on_routes
  global_route -end_incremental
  check_placement -verbose -report_file_name $flow_reports/$flow_stage.placement.rpt
  set flow_antenna_count [check_route_antennas]

  estimate_parasitics -global_routing
  report_clock_tree $flow_stage $clock_name {tx*_ready} {tx*_valid}
  set flow_clock_offset [report_clock_tree ${flow_stage}_$clock_port_clock $clock_port_clock $clock_port_inputs $clock_port_outputs]
  save_stage $flow_stage
  report_routing $flow_stage [dict create congested_gcells $congested]
  top_check_timing $flow_stage
  finish_stage $flow_stage {sdc macros supplies_legal clock}
}

if {$step eq "detail"} {
  open_routing $flow_results/5_1_grt.odb
  route_detail

  # Repair on extracted wires, where the layout tool has a step for it
  read_extracted $flow_stage
  report_corners ${flow_stage}_extracted
  flow_hook routed_repair $setup_margin $hold_margin

  save_stage $flow_stage
  read_extracted $flow_stage
  report_routing $flow_stage
  top_check_timing $flow_stage
  finish_stage $flow_stage {sdc macros supplies_legal ports}
}

if {$step eq "final"} {
  open_stage $flow_results/5_2_route.odb {slow fast}
  fill_and_check

  # The database and DEF are written before extraction, which drops the router's patches.
  save_stage $flow_stage

  # Timing on extracted wires
  read_extracted $flow_stage
  read_constraints_on_tree
  report_clock_tree $flow_stage $clock_name {tx*_ready} {tx*_valid}
  set flow_clock_offset [report_clock_tree ${flow_stage}_$clock_port_clock $clock_port_clock $clock_port_inputs $clock_port_outputs]
  report_routing $flow_stage
  top_check_timing $flow_stage
  finish_stage $flow_stage {sdc macros supplies_legal clock routing ports}
}
