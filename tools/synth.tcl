# Synthesis with gatesyn, driven by the SYNTH_* variables of the Makefile's synthesis rule

set_thread_count $::env(THREADS)

# Libraries
# The first Liberty file sets the units, so the standard cells come before the macros.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
read_rtl -top $::env(SYNTH_TOP) -include $::env(SYNTH_INCLUDE) $::env(SYNTH_FILES)

# Registers
# Every register of the RTL keeps its name and polarity, so that the sign-off's RTL check and
# the equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates
# An always-enabled gate would otherwise be swept, and the RTL's gates are the design's own.
set clock_gates [get_cells -quiet $::env(SYNTH_CLOCK_GATE_CELLS)]
puts "kept clock gates: [llength $clock_gates]"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $::env(SYNTH_STAGES)

# Results
report_results > $::env(SYNTH_REPORTS)/synth_results.rpt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.rpt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/synth_paths.rpt
write_register_record $::env(SYNTH_REPORTS)/synth_registers.tsv
write_netlist $::env(SYNTH_OUT)
