# tso_top placement: global placement with the scan chains, then repair and legalization

source flow/lib/setup.tcl
source flow/$flow_block/scan.tcl
source flow/$flow_block/checks.tcl
set step $::env(FLOW_STEP)

if {$step eq "global"} {
  open_stage $flow_results/2_2_pdn.odb
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers

  # Timing-driven placement with its own buffering passes. Without them (tried for release
  # 1.2) the top had 1,600 fewer cells at the tree stage in one layout, but once the output
  # ports and read clocks were set as they are now the routed top kept 30,506 cells against
  # 30,490 with them, and the core registers were spread so thinly that the tree's leaves
  # drove a median of 15 registers against 42, with 555 tree buffers against 430 and 0.19 mW
  # more of the top's own power (runs area-H and area-K).
  global_placement -timing_driven -density $place_density
  set latches [top_scan_stitch $scan_chains $scan_first_port scan_in scan_out $scan_clocks $scan_first_stages \
    $scan_lockup_cell $scan_out_gate]
  puts "lockup latches: $latches"

  # Port buffers
  # buffer_ports passes over inputs under case analysis, and the chains' outputs are new,
  # so every signal port that still meets logic directly gets a buffer of its own.
  buffer_bare_ports
  connect_supplies
  global_placement -incremental -timing_driven -density $place_density

  estimate_parasitics -placement
  save_stage $flow_stage
  report_stage $flow_stage
  report_worst_paths $flow_stage 20
  top_check_timing $flow_stage
  finish_stage $flow_stage {sdc macros supplies}
}

if {$step eq "detail"} {
  open_stage $flow_results/3_1_global.odb
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers

  # The functional constraints hold test_mode and test_clk at 0, and repair leaves constant
  # nets alone, but sign-off holds their nets to the slew limit in both modes: the inverted
  # test_mode reached the three clock muxes at 322 ps, and test_clk crosses the die.
  estimate_parasitics -placement
  unset_case_analysis [get_ports {test_mode test_clk}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode test_clk}]
  detailed_placement
  check_placement -verbose -report_file_name $flow_reports/$flow_stage.placement.rpt

  # Congestion estimate
  set_global_routing_layer_adjustment $routing_layers 0.25
  log_begin $flow_reports/$flow_stage.global_route.rpt
  global_route -allow_congestion -verbose
  log_end
  estimate_parasitics -global_routing

  save_stage $flow_stage
  report_stage $flow_stage
  report_worst_paths $flow_stage 20
  top_check_timing $flow_stage
  finish_stage $flow_stage {sdc macros supplies_legal}
}
