# tso_port placement
#
# Step global: timing-driven global placement, scan chains stitched by place, and a second,
# incremental pass for the chains' wires. Step detail: repair of slew, capacitance and
# fanout, legalization, and a global route as an estimate of congestion.

source flow/lib/setup.tcl
set step $::env(FLOW_STEP)

if {$step eq "global"} {
  open_stage $flow_results/2_2_pdn.odb
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers

  global_placement -timing_driven -density $place_density
  scan_stitch $scan_chains scan_in scan_out $scan_first_stages
  global_placement -incremental -timing_driven -density $place_density

  estimate_parasitics -placement
  save_stage $flow_stage
  report_stage $flow_stage
  report_worst_paths $flow_stage 20
  finish_stage $flow_stage {sdc timing macros supplies}
}

if {$step eq "detail"} {
  open_stage $flow_results/3_1_global.odb
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers

  estimate_parasitics -placement
  repair_design
  buffer_bare_ports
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
  finish_stage $flow_stage {sdc timing macros supplies_legal}
}
