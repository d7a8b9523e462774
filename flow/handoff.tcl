# Hand-off netlists and constraints of a routed level, from its final database

source flow/lib/setup.tcl
# Views and hand-off time as sign-off does, without the crosstalk estimate
set flow_timing_aim 0
set handoff $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)

# Netlists
# The logical netlist leaves out the cells without logic, as every stage's netlist does;
# the physical one keeps fill, decap and taps and connects every cell to its supplies.
if {$view eq "netlists"} {
  read_kit_lef
  read_db $flow_results/6_final.odb
  write_verilog -remove_cells [physical_masters] $handoff/$flow_block.v
  write_verilog -include_pwr_gnd $handoff/$flow_block.phys.v
  exit
}

# Constraints of one mode at one corner, as written out by the timer
# The committed SDC counts the port delays from the register nearest the mean clock
# arrival, which a helper of the sign-off installation finds on the extracted layout. The
# written SDC names that register's clock pin as the reference pin instead, so it reads
# without the helper, but it holds for this corner's parasitics alone. It keeps the mode's
# case analysis: the flow's free inputs stay held, as in sign-off.
lassign [split $view .] corner mode
open_stage $flow_results/6_final.odb [list [dict get {ss slow tt typical ff fast} $corner]]
read_spef $flow_results/6_final.spef
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc $handoff/${flow_block}_$corner.$mode.sdc
