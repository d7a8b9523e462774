# tso_port: settings of the layout stages

# Floorplan
# The plan's slot for each of the four partitions is about 190 x 140 um.
set floorplan_utilization 54.0
# The outline is sized for the utilization that the routed partition ends at. The clock
# tree, timing repair and hold buffers add to the logic's area: at the first pass the
# partition aimed at 54.0% from the synthesized cells and ended at 56.1%, about 585 um2 or
# 12% over the logic's 4,970 um2. Counted 12% larger, the logic ended at 54.06% routed but
# at 52.40% placed, outside the placed check's 1.5 points; 10% puts both inside.
set floorplan_growth 1.10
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

# Free inputs that hold still in every timed mode, which the flow bounds loosely: none here.
# With scan_en bounded so, placement set the registers otherwise, and the clock tree took
# 107 more buffers and the SRAM inputs 150 more hold cells, for the same scan enable tree.
set flow_static_inputs {}
set flow_static_bound 5000.0

# Inputs that the functional constraints hold at 0 and whose nets the global routing stage
# repairs all the same (see flow/lib/route.tcl): none here.
set flow_constant_inputs {}

# Inputs that the functional constraints hold at 0 and whose nets the detailed routing stage
# repairs for slew and capacitance on the extracted wires, once timing is repaired. test_mode
# reaches the test enable of every clock gate in the partition, and sign-off holds its net to
# the slew limit in both modes: left out, its repeaters at the clock gates came to 338 ps at
# SS against 320 once routed (380 on the global routes). Repaired at the global routing stage
# instead, the net took 4 buffers, but the hold repair of that stage then placed about 400
# more cells.
set flow_routed_constant_inputs {test_mode}

# Placement
set place_density 0.60

# Clock tree
# Leaves aim at 50 ps at the slow corner, which keeps every register clock pin well under
# the 60 ps limit at the typical one. Port registers must stay within 30 ps of the mean
# arrival, so the tree's own skew is held to 20 ps. The wires are estimated on M5, where
# most of the tree is routed. LVT buffers take the insertion delay from about 350 to 290 ps
# at the slow corner, and with it the part of the 5% derates that hold repair must cover.
set clock_name clk_core
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_slew 50
set clock_max_skew 20
set clock_estimate_layer M5
set clock_port_window 30.0
set clock_frame_inputs {tx_ready}
set clock_frame_buffer BUFx4_ASAP7_75t_L
set clock_frame_tolerance 0.0
set clock_frame_window_margin 5.0
set clock_port_inputs {desc_* rdreq_ready lane_* rpt_ready tx_ready scan_in*}
set clock_port_outputs {desc_ready rdreq_valid rdreq_data* lane_credit rpt_valid rpt_data* tx_* scan_out*}

# Timing repair
# The SRAMs ask 50 ps of hold at every input. The stages time against the crosstalk
# estimate, whose early edges already come 6 to 50 ps sooner than sign-off's, so the hold
# margin is small: it covers the few ps by which sign-off's extraction reads scan hops
# worse than the flow's, where the estimate adds little. At 3 ps the routed partition kept
# 8.1 ps of hold without the estimate (run xn) and 2,900 to 3,400 hold cells.
set setup_margin 10.0
set hold_margin 3.0

# Routing
# A fifth of each layer's tracks is kept back in global routing for the detailed router's
# detours around pins and vias. With a quarter, two gcells at the SRAM pin channels and the
# frame pins ended one track over.
set route_layer_adjustment 0.20
