# tso_port: settings of the layout stages

# Floorplan
# The plan's slot for each of the four partitions is about 190 x 140 um.
set floorplan_utilization 54.0
set floorplan_aspect [expr {140.0 / 190.0}]
set floorplan_margin 2.16

# Macros
# A face channel between two RAMs whose pins face each other holds both 7 um halos and a
# 6 um strip of rows for the logic of those two banks.
set macro_halo 7.0
set macro_orients {R0 MY}
set macro_face_channel 20.0
set segment_ram_pattern *u_segbuf*
set header_ram_pattern *u_hdr*

# Taps
set tap_distance 25.0

# Pins, and the edge of each group
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_top {lane_* desc_* rdreq_* rpt_* clk rst_n test_mode scan_en scan_in* scan_out*}
set pins_bottom {tx_*}

# Routing
set routing_layers M2-M6
set clock_routing_layers M4-M6

# Scan
# ASAP7's plain flops with a scan twin; the twin has only QN, so the chains invert.
set scan_chains 4
set scan_enable scan_en
set scan_twins {}
foreach flavour {R L SL} {
  foreach size {1 2 3} {
    dict set scan_twins DFFHQNx${size}_ASAP7_75t_$flavour SDFHx${size}_ASAP7_75t_$flavour
  }
}
# The synchronizer wrappers name their first stage stage1; no chain may end there.
set scan_first_stages {*.stage1*}

# Inputs that the flow leaves free of case analysis
set flow_free_inputs {scan_en}

# Placement
set place_density 0.60
