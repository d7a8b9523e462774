# tso_top routing: global and detailed route with repair, then fill, checks and extraction

source flow/lib/setup.tcl
source flow/lib/route.tcl
source flow/$flow_block/checks.tcl
set step $::env(FLOW_STEP)

# Takes out the delay buffer that drives the head of port INDEX's forwarded clock branch, where
# the clock tree step put one; returns 1 if it did.
proc remove_branch_delay {index} {
  set block [ord::get_db_block]
  set head [[$block findInst mac${index}_branch0] findITerm A]
  set net [$head getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [llength [$net getITerms]] != 2} {
    return 0
  }
  set inst [$driver getInst]
  if {![string match "mac${index}_delay*" [$inst getName]]} {
    return 0
  }
  $head connect [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return 1
}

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
  # 95 to 114 ps before the registers at SS. On the global routes each port is brought to
  # the registers' time, less the drift from the global to the detailed routes (aligned to
  # the registers' time itself, the routed ports came 9 to 29 ps later than the global routes
  # had them, -4 ps once) and less forwarded_clock_route_lead. A port that is early gains
  # delay buffers at the head of its branch, and one that is late loses those of the clock
  # tree step, until it is within the clock step's tolerance of that aim, about half of one
  # buffer's delay at SS. Only added to, port 3 stayed 5.6 ps late on the global routes and
  # came 12.4 ps after its registers once routed, where the MAC's tx3_ready setup at SS was
  # 1.5 ps short.
  foreach index {0 1 2 3} {
    set head [get_pins mac${index}_branch0/A]
    set delays 0
    set removed 0
    while {$delays < 40 && $removed < 40} {
      set target [expr {[clock_pin_arrival [get_pins u_port$index/clk] slow clk_core] + $partition_clock_latency \
        - [lindex $forwarded_clock_route_drift $index] - $forwarded_clock_route_lead}]
      set arrival [port_arrival mac${index}_clk]
      if {$arrival - $target > $clock_delay_tolerance && $delays == 0} {
        if {![remove_branch_delay $index]} break
        estimate_parasitics -global_routing
        incr removed
        continue
      }
      if {$target - $arrival <= $clock_delay_tolerance || $removed > 0} break
      set location [[[ord::get_db_block] findInst mac${index}_branch0] getLocation]
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list $head] \
        -location [lmap value $location { ord::dbu_to_microns $value }] \
        -buffer_name mac${index}_route_delay -net_name mac${index}_route_delay_net
      estimate_parasitics -global_routing
      incr delays
    }
    puts [format "mac%d_clk on the routes: %d delay buffers added, %d removed, arrival %.1f ps against %.1f" \
      $index $delays $removed $arrival $target]
  }

  repair_on_routes

  # Register file read clocks on the routes
  # The clock tree step aligns each read clock to the registers' mean on placement estimates.
  # Where a file's nearest leaf comes too late, its tap climbs the tree, up to the root, and
  # leaves a long wire from the tap to the file's delay buffers. Repair on the routes then
  # buffers that wire for slew, and the edge comes early: bank 7's, tapped at the root and
  # buffered so, came 90 ps before the registers' mean at SS once routed. Each read clock
  # gets delay buffers ahead of its file's clock buffer here until it is within the clock
  # step's tolerance at both corners, as at the clock tree step.
  estimate_parasitics -global_routing
  set regfile_slow_target [expr {[register_mean clk_core slow] - [dict get $regfile_clock_advance rclk]}]
  set regfile_fast_target [expr {[register_mean clk_core fast] - [dict get $regfile_clock_advance rclk]}]
  set regfile_route_delays 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set pin [get_pins "[$inst getName]/rclk"]
    set buffer [[net_driver [[$inst findITerm rclk] getNet]] getInst]
    set delays 0
    while {$delays < 20} {
      set slow [clock_pin_arrival $pin slow clk_core]
      set fast [clock_pin_arrival $pin fast clk_core]
      if {$slow >= $regfile_slow_target + 2 * $clock_delay_tolerance \
        || ($slow >= $regfile_slow_target - $clock_delay_tolerance \
          && $fast >= $regfile_fast_target - $clock_delay_tolerance)} break
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [list [get_pins [$buffer getName]/A]] \
        -location [lmap value [$buffer getLocation] { ord::dbu_to_microns $value }] \
        -buffer_name [$buffer getName]_route_delay -net_name [$buffer getName]_route_delay_net
      estimate_parasitics -global_routing
      incr delays
      incr regfile_route_delays
    }
    puts [format "%s/rclk on the routes: %d delay buffers, %.1f ps (FF %.1f) against the registers' %.1f (FF %.1f)" \
      [$inst getName] $delays [clock_pin_arrival $pin slow clk_core] [clock_pin_arrival $pin fast clk_core] \
      $regfile_slow_target $regfile_fast_target]
  }
  if {$regfile_route_delays > 0} {
    detailed_placement
  }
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
