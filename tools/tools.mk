# Tool commands, included by the Makefile
#
# synthesis              gatesyn
# placement and routing  laypnr
# simulation             poppy
# equivalence checking   eqcheck

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# The versions go into the stage stamps, so a new tool rebuilds what it made.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)

# Synthesis
# tools/synth.tcl reads the SYNTH_* variables that a rule exports.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Layout
# The scripts keep to OpenROAD's commands, so the layout tool only runs them. Steps that
# need laypnr's own commands find them in the hooks file.
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_RUN = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(THREADS) -no_splash -no_init -exit

# Simulation
# tools/sim.sh TOP FILELIST LOG: one four-state run, cell models without their specify blocks.
SIM_RUN = tools/sim.sh

# Equivalence
# tools/equiv.sh FOLDER TOP NETLIST: the reference, the job and the proof, in the real folder.
EQUIV_RUN = tools/equiv.sh

# ECO: registers whose next state differs between two syntheses
# tools/eco_compare.sh FOLDER OLD NEW CHANGED: the paired comparison, in the real folder.
ECO_COMPARE_RUN = tools/eco_compare.sh
