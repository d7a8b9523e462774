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

# Inputs that the flow leaves free of case analysis, so that their nets get
# port buffers and repair; the sign-off's modes hold them.
set flow_free_inputs {scan_en scan_in[*]}

# Placement
set place_density 0.60
