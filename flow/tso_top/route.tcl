# tso_top routing: global and detailed route with repair, then fill, checks and extraction

source flow/lib/setup.tcl
source flow/$flow_block/checks.tcl
set step $::env(FLOW_STEP)

if {$step eq "global"} {
  open_stage $flow_results/4_1_cts.odb {slow fast}
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
  read_constraints_on_tree

  # Global route
  # Without -allow_congestion any overflow that is left stops the stage. The router writes
  # the congestion report only where some gcell is over its adjusted capacity.
  set_global_routing_layer_adjustment $routing_layers $route_layer_adjustment
  set congestion $flow_reports/$flow_stage.congestion.rpt
  file delete $congestion
  log_begin $flow_reports/$flow_stage.global_route.rpt
  global_route -congestion_report_file $congestion -verbose
  log_end
  set congested [expr {[file exists $congestion] ? [drc_count $congestion] : 0}]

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
        - $forwarded_clock_route_drift}]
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

  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  buffer_bare_ports
  detailed_placement
  global_route -end_incremental
  check_placement -verbose -report_file_name $flow_reports/$flow_stage.placement.rpt

  # Antennas
  # ASAP7's technology LEF has no antenna rules, so the check finds nothing there; it stays
  # for a kit that has them.
  set flow_antenna_count [check_antennas -report_file $flow_reports/$flow_stage.antenna.rpt]
  if {$flow_antenna_count > 0} {
    repair_antennas -jumper_only
    set flow_antenna_count [check_antennas -report_file $flow_reports/$flow_stage.antenna.rpt]
  }

  estimate_parasitics -global_routing
  report_clock_tree $flow_stage $clock_name {tx*_ready} {tx*_valid}
  set flow_clock_offset [report_clock_tree ${flow_stage}_$clock_port_clock $clock_port_clock $clock_port_inputs $clock_port_outputs]
  save_stage $flow_stage
  report_stage $flow_stage
  set summary [open $flow_reports/$flow_stage.summary.rpt a]
  puts $summary "congested_gcells $congested"
  close $summary
  report_corners $flow_stage
  report_worst_paths $flow_stage 20
  top_check_timing $flow_stage
  finish_stage $flow_stage {sdc macros supplies_legal clock}
}

if {$step eq "detail"} {
  open_stage $flow_results/5_1_grt.odb {slow fast}
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
  read_constraints_on_tree

  # Detailed route
  detailed_route -output_drc $flow_reports/$flow_stage.route_drc.rpt \
    -bottom_routing_layer [lindex [split $routing_layers -] 0] \
    -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1

  # Repair on extracted wires, where the layout tool has a step for it
  extract_parasitics -ext_model_file $::env(KIT_RC_RULES)
  write_spef $flow_results/$flow_stage.spef
  read_spef $flow_results/$flow_stage.spef
  report_corners ${flow_stage}_extracted
  flow_hook routed_repair $setup_margin $hold_margin

  save_stage $flow_stage
  extract_parasitics -ext_model_file $::env(KIT_RC_RULES)
  write_spef $flow_results/$flow_stage.spef
  read_spef $flow_results/$flow_stage.spef
  report_stage $flow_stage
  report_corners $flow_stage
  report_worst_paths $flow_stage 20
  top_check_timing $flow_stage
  finish_stage $flow_stage {sdc macros supplies_legal ports}
}

if {$step eq "final"} {
  open_stage $flow_results/5_2_route.odb {slow fast}

  # Fill
  filler_placement $kit_fill_cells
  connect_supplies
  check_placement -verbose -report_file_name $flow_reports/$flow_stage.placement.rpt

  # Router checks
  drt::check_drc -output_file $flow_reports/$flow_stage.drc.rpt
  set flow_drc_count [drc_count $flow_reports/$flow_stage.drc.rpt]
  set flow_antenna_count [check_antennas -report_file $flow_reports/$flow_stage.antenna.rpt]
  set wiring [flow_hook wiring_faults]
  if {$wiring ne ""} {
    set flow_wiring_faults $wiring
  }

  # The database and DEF are written before extraction, which drops the router's patches.
  save_stage $flow_stage

  # Timing on extracted wires
  extract_parasitics -ext_model_file $::env(KIT_RC_RULES)
  write_spef $flow_results/$flow_stage.spef
  read_spef $flow_results/$flow_stage.spef
  read_constraints_on_tree
  report_clock_tree $flow_stage $clock_name {tx*_ready} {tx*_valid}
  set flow_clock_offset [report_clock_tree ${flow_stage}_$clock_port_clock $clock_port_clock $clock_port_inputs $clock_port_outputs]
  report_stage $flow_stage
  report_corners $flow_stage
  report_worst_paths $flow_stage 20
  top_check_timing $flow_stage
  finish_stage $flow_stage {sdc macros supplies_legal clock routing ports}
}
