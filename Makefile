# Yttrialite-TSO: synthesis, layout and checks
#
# Every stage writes under $(BUILD). A stage runs again when the content of one of its inputs,
# its settings or a tool's version changes, not when a file's date does: each stage depends
# on a stamp that holds the sums of its inputs and is rewritten only when they differ.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Every stage takes all of THREADS, so stages never run side by side.
.NOTPARALLEL:
MAKEFLAGS += --no-builtin-rules

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export THREADS

include tools/tools.mk

# Kit
# ASAP7 at the slow corner (SS, 0.63 V, 100 C) for synthesis and placement, in all three
# threshold flavours. The first Liberty file sets the units, so the cells come before the macros.
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM)/lib/NLDM
KIT_VTS := RVT LVT SLVT
kit_libs = $(foreach vt,$(KIT_VTS),$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
KIT_MACROS := fakeram_256x128 fakeram7_64x256

export KIT_PLATFORM := $(PLATFORM)
export KIT_TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
export KIT_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export KIT_MACRO_LEFS := $(foreach macro,$(KIT_MACROS),$(PLATFORM)/lef/$(macro).lef)
export KIT_SLOW_LIBS := $(call kit_libs,SS) $(foreach macro,$(KIT_MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# Cells that no step may choose: the platform's weak and narrow cells, the full adder (its
# carry took 90 ps a stage at the slow corner in the checksum trees, 35 ps of placed slack),
# scan flops (swapped in by the layout), clock gates (only the RTL places them), the
# Q-output flop, which has no scan twin, falling-edge flops and latches.
export KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* FAx1* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# Partition tso_port
PORT := tso_port
PORT_DIR := $(BUILD)/$(PORT)
PORT_DESIGN := designs/$(PORT).json
PORT_RTL ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PORT_DESIGN))
PORT_INCLUDE := rtl/common
PORT_SDC := constraints/$(PORT).func.sdc
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
PORT_SETUP := flow/$(PORT)/setup.tcl

# Stamps
# $(call stamp,FILE,INPUTS,SETTINGS) writes the inputs' sums and the settings to FILE and
# touches it only when these differ from what it holds.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); printf '%s\n' '$(3)' '$(TOOL_VERSIONS)'; } > $(1).new || { rm -f $(1).new; exit 1; }
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# Layout stages
# $(call pnr,SCRIPT,STAGE,VARIABLES) runs one layout script on the partition, logging into
# $(PORT_DIR)/logs. PNR_SETTINGS go into each layout stamp.
PNR_SETTINGS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(KIT_SLOW_LIBS) $(KIT_DONT_USE) $(THREADS)
define pnr
	@mkdir -p $(PORT_DIR)/logs $(PORT_DIR)/reports
	FLOW_BLOCK=$(PORT) FLOW_RESULTS=$(PORT_DIR) FLOW_SDC='$(PORT_SDC)' FLOW_STAGE=$(2) $(3) \
	  $(PNR_RUN) $(1) > $(PORT_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(PORT_DIR)/logs/$(2).log; exit 1; }
endef

# 1 Synthesis
# The kit cells inside the clock gate wrapper, which synthesis keeps even where always enabled
PORT_CLOCK_GATES := *.u_icg

$(PORT_DIR)/stamps/synth: FORCE
	$(call stamp,$@,$(PORT_RTL) $(PORT_SDC) $(SYNTH_SCRIPT),$(KIT_SLOW_LIBS) $(KIT_DONT_USE) $(PORT_CLOCK_GATES) $(THREADS))

$(PORT_DIR)/1_synth.v: $(PORT_DIR)/stamps/synth
	@mkdir -p $(PORT_DIR)/logs $(PORT_DIR)/reports
	rm -rf $(PORT_DIR)/1_synth.stages
	SYNTH_TOP=$(PORT) SYNTH_FILES='$(PORT_RTL)' SYNTH_INCLUDE=$(PORT_INCLUDE) \
	SYNTH_LIBS='$(KIT_SLOW_LIBS)' SYNTH_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)' \
	SYNTH_DONT_USE='$(KIT_DONT_USE)' SYNTH_CLOCK_GATE_CELLS='$(PORT_CLOCK_GATES)' \
	SYNTH_SDC=$(PORT_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_OUT=$@ SYNTH_STAGES=$(PORT_DIR)/1_synth.stages SYNTH_REPORTS=$(PORT_DIR)/reports \
	  $(SYNTH_RUN) > $(PORT_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(PORT_DIR)/logs/1_synth.log; exit 1; }
	$(PYTHON) scripts/netlist_cells.py --max-slvt 28 $@ | tee $(PORT_DIR)/reports/synth_mix.rpt

# 2 Floorplan, scan flops and power grid
$(PORT_DIR)/stamps/floorplan: FORCE | $(PORT_DIR)/1_synth.v
	$(call stamp,$@,$(PORT_DIR)/1_synth.v $(PORT_SDC) $(FLOW_LIB) $(PORT_SETUP) flow/$(PORT)/floorplan.tcl,$(PNR_SETTINGS))

$(PORT_DIR)/2_1_floorplan.odb: $(PORT_DIR)/stamps/floorplan
	$(call pnr,flow/$(PORT)/floorplan.tcl,2_1_floorplan)

$(PORT_DIR)/stamps/pdn: FORCE | $(PORT_DIR)/2_1_floorplan.odb
	$(call stamp,$@,$(PORT_DIR)/2_1_floorplan.odb $(PORT_SDC) $(FLOW_LIB) $(PORT_SETUP) flow/$(PORT)/pdn.tcl,$(PNR_SETTINGS))

$(PORT_DIR)/2_2_pdn.odb: $(PORT_DIR)/stamps/pdn
	$(call pnr,flow/$(PORT)/pdn.tcl,2_2_pdn)

# 3 Placement: global placement with the scan chains stitched, then repair and legalization
$(PORT_DIR)/stamps/global: FORCE | $(PORT_DIR)/2_2_pdn.odb
	$(call stamp,$@,$(PORT_DIR)/2_2_pdn.odb $(PORT_SDC) $(FLOW_LIB) $(PORT_SETUP) flow/$(PORT)/place.tcl,$(PNR_SETTINGS))

$(PORT_DIR)/3_1_global.odb: $(PORT_DIR)/stamps/global
	$(call pnr,flow/$(PORT)/place.tcl,3_1_global,FLOW_STEP=global)

$(PORT_DIR)/stamps/place: FORCE | $(PORT_DIR)/3_1_global.odb
	$(call stamp,$@,$(PORT_DIR)/3_1_global.odb $(PORT_SDC) $(FLOW_LIB) $(PORT_SETUP) flow/$(PORT)/place.tcl,$(PNR_SETTINGS))

$(PORT_DIR)/3_2_place.odb: $(PORT_DIR)/stamps/place
	$(call pnr,flow/$(PORT)/place.tcl,3_2_place,FLOW_STEP=detail)

# Floorplan and scan targets of the placed partition
$(PORT_DIR)/stamps/floorplan_check: FORCE | $(PORT_DIR)/3_1_global.odb
	$(call stamp,$@,$(PORT_DIR)/3_1_global.def $(PORT_DIR)/reports/flow_settings.json scripts/check_floorplan.py,)

$(PORT_DIR)/reports/floorplan_check.rpt: $(PORT_DIR)/stamps/floorplan_check
	$(PYTHON) scripts/check_floorplan.py --def $(PORT_DIR)/3_1_global.def \
	  --settings $(PORT_DIR)/reports/flow_settings.json --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) \
	  > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The checker must refuse a known bad floorplan.
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(PORT_DIR)/reports
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/bad.def \
	    --settings tests/cases/floorplan_bad/flow_settings.json \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) > $(PORT_DIR)/reports/floorplan_bad.rpt; then \
	  cat $(PORT_DIR)/reports/floorplan_bad.rpt; echo "check_floorplan.py passed a bad floorplan"; exit 1; fi
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(PORT_DIR)/reports/floorplan_bad.rpt || { echo "missed: $$expected"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@echo "check_floorplan.py refused the bad floorplan as expected"

# The stage checks must refuse a placed partition with a fault of each kind planted.
.PHONY: check-stage-bad
check-stage-bad: $(PORT_DIR)/3_1_global.odb
	@rm -f $(PORT_DIR)/reports/stage_faults.checks.rpt
	@if FLOW_BLOCK=$(PORT) FLOW_RESULTS=$(PORT_DIR) FLOW_SDC=tests/cases/stage_checks_bad/bad.sdc FLOW_STAGE=stage_faults \
	    $(PNR_RUN) tests/cases/stage_checks_bad/faults.tcl > $(PORT_DIR)/logs/stage_faults.log 2>&1; then \
	  echo "the stage checks passed a faulty partition"; exit 1; fi
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(PORT_DIR)/reports/stage_faults.checks.rpt || { echo "missed: $$expected"; exit 1; }; \
	done < tests/cases/stage_checks_bad/expected.txt
	@echo "the stage checks refused the planted faults as expected"

# Equivalence of the last CI netlist with the RTL
# The netlist is compared in functional mode: scan_en and test_mode are held at 0, and the
# scan outputs, which the RTL ties low, are left out on both sides.
EQUIV_SETTINGS = EQUIV_CLOCKS=clk EQUIV_CONSTANTS='scan_en=0 test_mode=0' EQUIV_REMOVED_PORTS=scan_out

$(PORT_DIR)/stamps/equiv: FORCE | $(PORT_DIR)/3_1_global.odb
	$(call stamp,$@,$(PORT_DIR)/3_1_global.v $(PORT_RTL) tools/equiv.sh,$(KIT_SLOW_LIBS) $(subst ',,$(EQUIV_SETTINGS)) $(THREADS))

$(PORT_DIR)/eq/report.json: $(PORT_DIR)/stamps/equiv
	EQUIV_TOP=$(PORT) EQUIV_RTL='$(PORT_RTL)' EQUIV_INCLUDE=$(PORT_INCLUDE) \
	EQUIV_LIBS='$(KIT_SLOW_LIBS)' EQUIV_STAGES=$(PORT_DIR)/1_synth.stages $(EQUIV_SETTINGS) \
	  $(EQUIV_RUN) $(PORT_DIR)/eq $(PORT_DIR)/3_1_global.v > $(PORT_DIR)/logs/equiv.log 2>&1 \
	  || { tail -20 $(PORT_DIR)/logs/equiv.log; exit 1; }

# Sign-off's early checks of the constraints and taps on the placed partition
.PHONY: early-port
early-port: $(PORT_DIR)/3_1_global.odb
	signoff run signoff/$(PORT).toml -D build=$(BUILD) --early $(PORT_DIR)/3_1_global.def

# Targets
.PHONY: synth-port place-port ci-port ci
synth-port: $(PORT_DIR)/1_synth.v
place-port: $(PORT_DIR)/3_2_place.odb
ci-port: $(PORT_DIR)/3_1_global.odb $(PORT_DIR)/reports/floorplan_check.rpt check-floorplan-bad check-stage-bad \
  $(PORT_DIR)/eq/report.json
ci: ci-port early-port
