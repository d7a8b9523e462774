# tso_port routing
#
# Step global: global route on M2 to M6 with no overflow, timing repair on the routes and
# antenna check. Step detail: detailed route and repair on extracted wires. Step final:
# fill, the router's checks, extraction and timing at the slow and fast corners.

source flow/lib/setup.tcl
source flow/lib/route.tcl
set step $::env(FLOW_STEP)

if {$step eq "global"} {
  open_routing $flow_results/4_1_cts.odb
  set congested [route_global]

  # Repair on the routes
  estimate_parasitics -global_routing
  report_corners ${flow_stage}_routes
  global_route -start_incremental
  repair_on_routes
  global_route -end_incremental
  check_placement -verbose -report_file_name $flow_reports/$flow_stage.placement.rpt
  set flow_antenna_count [check_route_antennas]

  estimate_parasitics -global_routing
  set flow_clock_offset [report_clock_tree $flow_stage $clock_name $clock_port_inputs $clock_port_outputs]
  save_stage $flow_stage
  report_routing $flow_stage [dict create congested_gcells $congested]
  finish_stage $flow_stage {sdc timing macros supplies_legal clock}
}

if {$step eq "detail"} {
  open_routing $flow_results/5_1_grt.odb
  route_detail

  # Repair on extracted wires, where the layout tool has a step for it
  read_extracted $flow_stage
  report_corners ${flow_stage}_extracted
  flow_hook routed_repair $setup_margin $hold_margin

  # Slew and capacitance on the nets of inputs held constant, with the case analysis lifted
  if {[llength $flow_routed_constant_inputs]} {
    unset_case_analysis [get_ports $flow_routed_constant_inputs]
    flow_hook routed_limits $setup_margin
    set_case_analysis 0 [get_ports $flow_routed_constant_inputs]
  }

  save_stage $flow_stage
  read_extracted $flow_stage
  report_routing $flow_stage
  finish_stage $flow_stage {sdc timing macros supplies_legal ports}
}

if {$step eq "final"} {
  open_stage $flow_results/5_2_route.odb {slow fast}
  fill_and_check

  # The database and DEF are written before extraction, which drops the router's patches.
  save_stage $flow_stage

  # Timing on extracted wires
  read_extracted $flow_stage
  read_constraints_on_tree
  set flow_clock_offset [report_clock_tree $flow_stage $clock_name $clock_port_inputs $clock_port_outputs]
  report_routing $flow_stage
  finish_stage $flow_stage {sdc timing macros supplies_legal clock routing ports}
}
