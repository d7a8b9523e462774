# Routing steps of both levels

# A routing stage from the database before it, at the slow and fast corners, with the
# constraints read on the built tree
proc open_routing {odb} {
  open_stage $odb {slow fast}
  set_routing_layers -signal $::routing_layers -clock $::clock_routing_layers
  set_wire_rc -clock -layer $::clock_estimate_layer
  estimate_parasitics -placement
  read_constraints_on_tree
}

# Global route, returning the number of congested gcells. Without -allow_congestion any
# overflow that is left stops the stage. The router writes the congestion report only where
# some gcell is over its adjusted capacity.
proc route_global {} {
  set_global_routing_layer_adjustment $::routing_layers $::route_layer_adjustment
  set congestion $::flow_reports/$::flow_stage.congestion.rpt
  file delete $congestion
  log_begin $::flow_reports/$::flow_stage.global_route.rpt
  global_route -congestion_report_file $congestion -verbose
  log_end
  return [expr {[file exists $congestion] ? [drc_count $congestion] : 0}]
}

# Timing repair inside an incremental global route. Repair leaves the nets of inputs held
# constant by case analysis alone, but sign-off holds them to the slew limit in both modes,
# so they are repaired once more with the case analysis lifted.
proc repair_on_routes {} {
  repair_design
  if {[llength $::flow_constant_inputs]} {
    unset_case_analysis [get_ports $::flow_constant_inputs]
    repair_design
    set_case_analysis 0 [get_ports $::flow_constant_inputs]
  }
  repair_timing -setup -setup_margin $::setup_margin
  repair_hold $::hold_margin
  buffer_bare_ports
  detailed_placement
}

# Antenna check after global route, with jumpers where it finds a fault. Returns the count
# left. ASAP7's technology LEF has no antenna rules, so the check finds nothing there; it
# stays for a kit that has them.
proc check_route_antennas {} {
  set report $::flow_reports/$::flow_stage.antenna.rpt
  set count [check_antennas -report_file $report]
  if {$count > 0} {
    repair_antennas -jumper_only
    set count [check_antennas -report_file $report]
  }
  return $count
}

proc route_detail {} {
  lassign [split $::routing_layers -] bottom top
  detailed_route -output_drc $::flow_reports/$::flow_stage.route_drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}

# Parasitics of the routed wires, written to STAGE.spef and read back
proc read_extracted {stage} {
  extract_parasitics -ext_model_file $::env(KIT_RC_RULES)
  write_spef $::flow_results/$stage.spef
  read_spef $::flow_results/$stage.spef
}

# Fill, then the router's checks. The counts go into the figures that finish_stage's
# routing check reads.
proc fill_and_check {} {
  filler_placement $::kit_fill_cells
  connect_supplies
  check_placement -verbose -report_file_name $::flow_reports/$::flow_stage.placement.rpt

  drt::check_drc -output_file $::flow_reports/$::flow_stage.drc.rpt
  set ::flow_drc_count [drc_count $::flow_reports/$::flow_stage.drc.rpt]
  set ::flow_antenna_count [check_antennas -report_file $::flow_reports/$::flow_stage.antenna.rpt]
  set wiring [flow_hook wiring_faults]
  if {$wiring ne ""} {
    set ::flow_wiring_faults $wiring
  }
}

# Stage reports, with further figures (name and value) added to the summary
proc report_routing {stage {figures {}}} {
  report_stage $stage
  if {[dict size $figures]} {
    set summary [open $::flow_reports/$stage.summary.rpt a]
    dict for {name value} $figures {
      puts $summary "$name $value"
    }
    close $summary
  }
  report_corners $stage
  report_worst_paths $stage 20
}
