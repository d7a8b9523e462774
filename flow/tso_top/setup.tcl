# tso_top: settings of the layout stages

# Macros
# Rows stop 2 um short of every macro. The register files' pin channels are
# 20 um, so 16 um of tapped rows stay in each for the banks' registers and
# hold buffers.
set macro_halo 2.0
set macro_orients {R0 MY}

# Taps
set tap_distance 25.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing
# The top routes on M1 to M7; M8 and M9 carry power.
set routing_layers M2-M7
set clock_routing_layers M4-M7

# Scan
# The top's own four chains; ASAP7's scan twins have only QN, so the chains
# invert.
set scan_chains 4
set scan_enable scan_en
set scan_twins {}
foreach flavour {R L SL} {
  foreach size {1 2 3} {
    dict set scan_twins DFFHQNx${size}_ASAP7_75t_$flavour SDFHx${size}_ASAP7_75t_$flavour
  }
}
set scan_first_stages {*.stage1*}

# The top's own chains start at scan port 16; ports 0 to 15 pass to the
# partitions. The flops are taken tree by tree, and a latch open on the low
# phase of the earlier tree's clock joins two trees.
set scan_first_port 16
set scan_clocks {clk_core clk_fabric clk_ref}
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R

# Inputs that the flow leaves free of case analysis, so that their nets get
# port buffers and repair; the sign-off's modes hold them. Bits 15 to 0 pass
# straight to the partitions: held at 0, they missed hold in shift by up to
# 37 ps at FF at the fifth sign-off run, over about 20 um of wire.
set flow_free_inputs {scan_en}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend flow_free_inputs scan_in\[$bit\]
}

# Free inputs that hold still in every timed mode: scan_en changes only while the clocks
# are stopped, and sign-off holds it by case analysis in both modes. The flow bounds it
# loosely, so that repair buffers its net for slew and load alone.
set flow_static_inputs {scan_en}
set flow_static_bound 5000.0

# Inputs that the functional constraints hold at 0 and whose nets the
# routing stages repair all the same. Without it, once the repair no longer
# buffered every net near its limit, an inverter of test_mode drove 140 um
# to three clock gates' SE pins at 520 ps of slew at SS (limit 320).
set flow_constant_inputs {test_mode test_clk}

# Outputs that no stage check may count as unconstrained: the forwarded
# clocks, whose generated clocks stand on the ports themselves.
set unchecked_outputs {mac*_clk}

# Placement
set place_density 0.60

# Clock tree
# clk_core leaves the gate beside the PLL on a trunk of root buffers, one
# every 90 um, east along the top arm and down the register files' pin
# channel into the band at the inner corner, where the tree builder takes
# over. Leaves aim at 50 ps at the slow corner, under the 60 ps limit at the
# typical one, with the tree's own skew held to 20 ps. The wires are
# estimated on M5, where most of the tree is routed.
set clock_name clk_core
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_slew 50
set clock_max_skew 20
set clock_estimate_layer M5
set clock_trunk_step 90.0
set clock_trunk_inset 10.0

# Port registers are held to 40 ps of the mean arrival. At the top they are
# the fabric clock's, at the host and descriptor ports, where sign-off's
# bar is 50 ps (5% of the 1 ns period); 10 ps stay for routing.
set clock_port_window 40.0
set clock_port_clock clk_fabric
set clock_port_inputs {cpl_* desc_valid desc_data* rdreq_ready rpt_ready}
set clock_port_outputs {desc_ready rdreq_valid rdreq_data* rpt_valid rpt_data*}

# Partitions and forwarded clocks
# A partition's port registers see the edge some 260 ps after its clock pin
# at the slow corner: the mean over them on the partition's extracted layout
# with an ideal edge at the pin, from the partition's clock report; the pin's
# own slew at the top adds about 10 ps. The top's registers are brought to
# that time, and each macN_clk leaves the branch at u_portN/clk and is
# delayed to it. Delay buffers stop within the tolerance. A constant of
# 235 ps, measured on an earlier partition, left the partitions' registers
# 36 ps later than the top thought.
set partition_pin_slew_delay 10.0
set partition_clock_latency ""
if {[info exists ::env(FLOW_PARTITION_CLOCKS)] && [file exists $::env(FLOW_PARTITION_CLOCKS)]} {
  set stream [open $::env(FLOW_PARTITION_CLOCKS)]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "slow" && [string is double -strict [lindex $line 3]]} {
      set partition_clock_latency [expr {[lindex $line 3] + $partition_pin_slew_delay}]
    }
  }
  close $stream
}
if {$partition_clock_latency eq "" && $flow_stage ni {1_synth 2_1_floorplan 2_2_pdn 3_1_global 3_2_place}} {
  error "no slow-corner mean clock latency in the partition's clock report (FLOW_PARTITION_CLOCKS)"
}
set clock_delay_tolerance 8.0
# The forwarded clocks come this much later on the detailed routes than on the
# global ones (9 to 29 ps measured, 13 on average), so the global-route step
# aims that much early, port by port. Port 3's, the longest branch, landed 21
# to 23 ps after its frame registers at SS on four layouts of the third pass,
# where the others landed within 10 ps, so it aimed 30 ps early. In release
# 1.2's first run that left it 18 ps early at SS (out setup -4.2 ps, in hold
# -10.1 at FF): its drift there was 19.5 ps (3 to 21 on the others), so it
# aims 20 ps early.
set forwarded_clock_route_drift {13.0 13.0 13.0 20.0}
# The MAC's window around its frame registers' edge is wider on the early side. In the
# first layouts of release 1.5 its tx_ready setup at SS ran out with the port 11 to 16 ps
# after the registers, while its tx_ready hold at FF kept 9 ps with the port 13 ps before
# them at FF (17 at SS). The ports aim this much before the drift-corrected time.
set forwarded_clock_route_lead 7.0
set clock_delay_buffer BUFx2_ASAP7_75t_L
set mac_branch_buffer BUFx8_ASAP7_75t_L

# Each register file's read clock has a buffer of its own, and its edge
# comes no later than the core registers' mean arrival. The read clocks
# aimed 15 ps after the mean, since on the third pass's layouts the routed
# read clocks came up to 30 ps early at SS. In release 1.2's layouts they
# come later on the routes than at the tree, by 15 to 27 ps in flat timing
# at SS, and one aimed 15 ps after the mean landed 56 ps after the core
# registers' mean (run area-G), beyond the port registers' 42.65 ps; aimed
# 5 ps after, the latest landed at 42.0 (area-I). So they aim at the mean
# (area-H: the latest 29.5 ps after it).
set regfile_clock_buffer BUFx4_ASAP7_75t_L
set regfile_tap_buffer BUFx12_ASAP7_75t_L
set regfile_clock_advance {rclk 0.0}

# The read clocks are brought to their target from both sides.
set regfile_aligned_pins {rclk}

# The write clocks share one branch from the fabric root, beside the tree,
# and the fabric registers' tree is delayed behind it until their mean comes
# this long after the latest write clock at FF. The completions reach the
# write pins straight from their ports, with 50 ps of hold and budgets that
# count from that mean. The lead at SS is about 1.8 times as long and comes
# off the completions' setup, which cpl_valid and cpl_tag, each at all nine
# files, use most. At 85 ps the routed top missed sign-off setup at SS by
# 0.14 ps on cpl_tag[1]. At 55 ps it kept +13.1 ps of setup and +8.7 ps of
# hold at sign-off, with 925 hold cells in all against 1,518 with the former
# taps on the same partition and spares, but flat timing read only 8.9 ps of
# setup on the write addresses once the shift leg above moved; at 50 ps it
# read +25.0 ps. Where the tree comes out so deep that the lead exceeds this
# by twice the tolerance, the branch is delayed instead.
set regfile_write_lead 50.0

# In shift test_clk enters the core, fabric and reference roots, whose
# trees differ by several hundred ps. Delay buffers on the test legs bring
# the three trees' registers to one edge within the tolerance, at the slow
# and the fast corner. The fabric tree comes a little later, for the host
# outputs' shift hold; the flow's own constraints pad those outputs for the
# rest. With the write clocks on a branch of their own, 15 ps here left the
# host outputs 6.9 ps short of flat shift hold at FF; 32 ps gave them
# +9.0 ps, with the completions' shift hold still met.
set test_clock_tolerance 15.0
set test_clock_fabric_margin 32.0

# Timing repair
# The register files ask 50 ps of hold at every input, and the PLL's
# control pins 100 ps against the reference. The hold margin leaves a few ps
# for sign-off's extraction, which reads the short paths slightly worse.
set setup_margin 10.0
set hold_margin 8.0

# The top's stages time as sign-off's tables do, without the layout tool's crosstalk
# estimate. Timed and repaired against it from placement on, the top grew from 30,500 to
# 40,600 cells and still missed the estimate by 200 ps, with 84 ps of sign-off setup lost
# at the register files' write data. Its hold alone, repaired against the estimate after
# routing, took 4,600 buffers that cost the lanes more setup than they won.
set flow_timing_aim 0

# Routing
set route_layer_adjustment 0.20
