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

# Typical (TT, 0.7 V, 25 C) and fast (FF, 0.77 V, 0 C) corners, from the clock tree on. The
# SRAMs have one typical view, which serves every corner.
export KIT_TYPICAL_LIBS := $(call kit_libs,TT) $(foreach macro,$(KIT_MACROS),$(KIT_LIB_DIR)/$(macro).lib)
export KIT_FAST_LIBS := $(call kit_libs,FF) $(foreach macro,$(KIT_MACROS),$(KIT_LIB_DIR)/$(macro).lib)
export KIT_RC_RULES := $(PLATFORM)/rcx_patterns.rules
export KIT_LAYERS := $(PLATFORM)/KLayout/asap7.lyt
export KIT_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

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
# The routing steps' library is sourced by the routing scripts alone, so it is an input of
# the routing stages only.
FLOW_ROUTE_LIB := flow/lib/route.tcl
FLOW_LIB := $(filter-out $(FLOW_ROUTE_LIB),$(sort $(wildcard flow/lib/*.tcl)))
PORT_SETUP := flow/$(PORT)/setup.tcl

# Stamps
# $(call stamp,FILE,INPUTS,SETTINGS) writes the inputs' sums and the settings to FILE and
# touches it only when these differ from what it holds. An input that is missing stops it.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && printf '%s\n' '$(3)' '$(TOOL_VERSIONS)'; } > $(1).new || { rm -f $(1).new; exit 1; }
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
	$(call stamp,$@,$(PORT_DIR)/1_synth.v $(PORT_SDC) $(FLOW_LIB) $(PNR_HOOKS) $(PORT_SETUP) flow/$(PORT)/floorplan.tcl,$(PNR_SETTINGS))

$(PORT_DIR)/2_1_floorplan.odb: $(PORT_DIR)/stamps/floorplan
	$(call pnr,flow/$(PORT)/floorplan.tcl,2_1_floorplan)

$(PORT_DIR)/stamps/pdn: FORCE | $(PORT_DIR)/2_1_floorplan.odb
	$(call stamp,$@,$(PORT_DIR)/2_1_floorplan.odb $(PORT_SDC) $(FLOW_LIB) $(PNR_HOOKS) $(PORT_SETUP) flow/$(PORT)/pdn.tcl,$(PNR_SETTINGS))

$(PORT_DIR)/2_2_pdn.odb: $(PORT_DIR)/stamps/pdn
	$(call pnr,flow/$(PORT)/pdn.tcl,2_2_pdn)

# 3 Placement: global placement with the scan chains stitched, then repair and legalization
$(PORT_DIR)/stamps/global: FORCE | $(PORT_DIR)/2_2_pdn.odb
	$(call stamp,$@,$(PORT_DIR)/2_2_pdn.odb $(PORT_SDC) $(FLOW_LIB) $(PNR_HOOKS) $(PORT_SETUP) flow/$(PORT)/place.tcl,$(PNR_SETTINGS))

$(PORT_DIR)/3_1_global.odb: $(PORT_DIR)/stamps/global
	$(call pnr,flow/$(PORT)/place.tcl,3_1_global,FLOW_STEP=global)

$(PORT_DIR)/stamps/place: FORCE | $(PORT_DIR)/3_1_global.odb
	$(call stamp,$@,$(PORT_DIR)/3_1_global.odb $(PORT_SDC) $(FLOW_LIB) $(PNR_HOOKS) $(PORT_SETUP) flow/$(PORT)/place.tcl,$(PNR_SETTINGS))

$(PORT_DIR)/3_2_place.odb: $(PORT_DIR)/stamps/place
	$(call pnr,flow/$(PORT)/place.tcl,3_2_place,FLOW_STEP=detail)

# 4 Clock tree and timing repair at the slow and fast corners
PNR_CORNER_SETTINGS = $(PNR_SETTINGS) $(KIT_FAST_LIBS) $(KIT_TYPICAL_LIBS) $(KIT_RC_RULES)

$(PORT_DIR)/stamps/cts: FORCE | $(PORT_DIR)/3_2_place.odb
	$(call stamp,$@,$(PORT_DIR)/3_2_place.odb $(PORT_SDC) $(FLOW_LIB) $(PORT_SETUP) flow/$(PORT)/cts.tcl $(PNR_HOOKS),$(PNR_CORNER_SETTINGS))

$(PORT_DIR)/4_1_cts.odb: $(PORT_DIR)/stamps/cts
	$(call pnr,flow/$(PORT)/cts.tcl,4_1_cts)

# 5 Routing: global route and repair, detailed route and repair, then fill, checks and
# extraction. The final DEF is what sign-off reads.
$(PORT_DIR)/stamps/grt: FORCE | $(PORT_DIR)/4_1_cts.odb
	$(call stamp,$@,$(PORT_DIR)/4_1_cts.odb $(PORT_SDC) $(FLOW_LIB) $(FLOW_ROUTE_LIB) $(PORT_SETUP) flow/$(PORT)/route.tcl $(PNR_HOOKS),$(PNR_CORNER_SETTINGS))

$(PORT_DIR)/5_1_grt.odb: $(PORT_DIR)/stamps/grt
	$(call pnr,flow/$(PORT)/route.tcl,5_1_grt,FLOW_STEP=global)

$(PORT_DIR)/stamps/route: FORCE | $(PORT_DIR)/5_1_grt.odb
	$(call stamp,$@,$(PORT_DIR)/5_1_grt.odb $(PORT_SDC) $(FLOW_LIB) $(FLOW_ROUTE_LIB) $(PORT_SETUP) flow/$(PORT)/route.tcl $(PNR_HOOKS),$(PNR_CORNER_SETTINGS))

$(PORT_DIR)/5_2_route.odb: $(PORT_DIR)/stamps/route
	$(call pnr,flow/$(PORT)/route.tcl,5_2_route,FLOW_STEP=detail)

$(PORT_DIR)/stamps/final: FORCE | $(PORT_DIR)/5_2_route.odb
	$(call stamp,$@,$(PORT_DIR)/5_2_route.odb $(PORT_SDC) $(FLOW_LIB) $(FLOW_ROUTE_LIB) $(PORT_SETUP) flow/$(PORT)/route.tcl $(PNR_HOOKS),$(PNR_CORNER_SETTINGS))

$(PORT_DIR)/6_final.odb: $(PORT_DIR)/stamps/final
	$(call pnr,flow/$(PORT)/route.tcl,6_final,FLOW_STEP=final)

# 6 GDS: the final DEF with the kit's cell layouts. The SRAMs have no layout in the kit and
# stay empty, as black boxes.
GDS_SCRIPT := flow/stream_gds.py
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

$(PORT_DIR)/stamps/gds: FORCE | $(PORT_DIR)/6_final.odb
	$(call stamp,$@,$(PORT_DIR)/6_final.def $(GDS_SCRIPT) $(KIT_LAYERS) $(KIT_CELL_GDS),$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS))

$(PORT_DIR)/6_final.gds: $(PORT_DIR)/stamps/gds
	$(PYTHON_KLAYOUT) $(GDS_SCRIPT) --def $(PORT_DIR)/6_final.def --layers $(KIT_LAYERS) \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --gds $(KIT_CELL_GDS) \
	  --allow-empty 'fakeram.*' --out $@ > $(PORT_DIR)/logs/6_final_gds.log 2>&1 \
	  || { cat $(PORT_DIR)/logs/6_final_gds.log; exit 1; }

# Hand-off views for the top: the LEF abstract, timing views at SS, TT and FF, each from a
# session of its own, and the GDS under the partition's name
PORT_VIEWS := $(PORT_DIR)/$(PORT).lef $(foreach corner,ss tt ff,$(PORT_DIR)/$(PORT)_$(corner).lib)

$(PORT_DIR)/stamps/views: FORCE | $(PORT_DIR)/6_final.odb
	$(call stamp,$@,$(PORT_DIR)/6_final.odb $(PORT_DIR)/6_final.spef $(PORT_SDC) $(FLOW_LIB) $(PNR_HOOKS) $(PORT_SETUP) flow/$(PORT)/abstract.tcl,$(PNR_CORNER_SETTINGS))

$(PORT_DIR)/$(PORT).lef: $(PORT_DIR)/stamps/views
	$(call pnr,flow/$(PORT)/abstract.tcl,views_lef,FLOW_VIEW=lef)

$(PORT_DIR)/$(PORT)_%.lib: $(PORT_DIR)/stamps/views
	$(call pnr,flow/$(PORT)/abstract.tcl,views_$*,FLOW_VIEW=$*)

$(PORT_DIR)/$(PORT).gds: $(PORT_DIR)/6_final.gds
	cp $< $@

# Layout picture of the routed partition from the final DEF
PICTURE_SCRIPT := flow/picture.tcl

$(PORT_DIR)/stamps/picture: FORCE | $(PORT_DIR)/6_final.odb
	$(call stamp,$@,$(PORT_DIR)/6_final.def $(PICTURE_SCRIPT),$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS))

runs/$(PORT).png: $(PORT_DIR)/stamps/picture
	mkdir -p $(dir $@)
	PICTURE_DEF=$(PORT_DIR)/6_final.def PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -exit $(PICTURE_SCRIPT) > $(PORT_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(PORT_DIR)/logs/picture.log; exit 1; }

# Sign-off of the routed partition, in full. Its reports go to $(BUILD)/signoff/$(PORT).
.PHONY: signoff-port
# SIGNOFF_ARGS=--record renews the partition's row in runs/signoff.csv.
SIGNOFF_ARGS ?=
PORT_SIGNOFF = signoff run signoff/$(PORT).toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_ARGS)
signoff-port: $(PORT_DIR)/6_final.gds $(PORT_VIEWS)
	$(PORT_SIGNOFF) 2>&1 | tee $(PORT_DIR)/logs/signoff.log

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

# The routing and clock checks must refuse a routed partition with a short and a late port
# register planted.
.PHONY: check-route-bad
check-route-bad: $(PORT_DIR)/6_final.odb
	@rm -f $(PORT_DIR)/reports/route_faults.checks.rpt
	@if FLOW_BLOCK=$(PORT) FLOW_RESULTS=$(PORT_DIR) FLOW_SDC='$(PORT_SDC)' FLOW_STAGE=route_faults \
	    $(PNR_RUN) tests/cases/route_checks_bad/faults.tcl > $(PORT_DIR)/logs/route_faults.log 2>&1; then \
	  echo "the routing checks passed a faulty partition"; exit 1; fi
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(PORT_DIR)/reports/route_faults.checks.rpt || { echo "missed: $$expected"; exit 1; }; \
	done < tests/cases/route_checks_bad/expected.txt
	@echo "the routing checks refused the planted faults as expected"

# Equivalence of the last CI netlist with the RTL
# The netlist is compared in functional mode: scan_en and test_mode are held at 0, and the
# scan outputs, which the RTL ties low, are left out on both sides.
EQUIV_SETTINGS = EQUIV_CLOCKS=clk EQUIV_CONSTANTS='scan_en=0 test_mode=0' EQUIV_REMOVED_PORTS=scan_out

# $(call equiv_proof,TOP,DIR,NETLIST,RTL,INCLUDE,LIBS,SETTINGS) proves NETLIST equal to the RTL
# with the hints of DIR's synthesis, in DIR/eq, logging into DIR/logs/equiv.log.
define equiv_proof
	EQUIV_TOP=$(1) EQUIV_RTL='$(4)' EQUIV_INCLUDE=$(5) EQUIV_LIBS='$(6)' EQUIV_STAGES=$(2)/1_synth.stages $(7) \
	  $(EQUIV_RUN) $(2)/eq $(3) > $(2)/logs/equiv.log 2>&1 || { tail -20 $(2)/logs/equiv.log; exit 1; }
endef

$(PORT_DIR)/stamps/equiv: FORCE | $(PORT_DIR)/3_1_global.odb
	$(call stamp,$@,$(PORT_DIR)/3_1_global.v $(PORT_RTL) tools/equiv.sh,$(KIT_SLOW_LIBS) $(subst ',,$(EQUIV_SETTINGS)) $(THREADS))

$(PORT_DIR)/eq/report.json: $(PORT_DIR)/stamps/equiv
	$(call equiv_proof,$(PORT),$(PORT_DIR),$(PORT_DIR)/3_1_global.v,$(PORT_RTL),$(PORT_INCLUDE),$(KIT_SLOW_LIBS),$(EQUIV_SETTINGS))

# Sign-off's early checks of the constraints and taps on the placed partition
.PHONY: early-port
early-port: $(PORT_DIR)/3_1_global.odb
	signoff run signoff/$(PORT).toml -D build=$(BUILD) --early $(PORT_DIR)/3_1_global.def

# Targets
.PHONY: synth-port place-port cts-port route-port gds-port abstract-port picture-port ci-port ci
synth-port: $(PORT_DIR)/1_synth.v
place-port: $(PORT_DIR)/3_2_place.odb
cts-port: $(PORT_DIR)/4_1_cts.odb
route-port: $(PORT_DIR)/6_final.odb
gds-port: $(PORT_DIR)/6_final.gds
abstract-port: $(PORT_VIEWS) $(PORT_DIR)/$(PORT).gds
picture-port: runs/$(PORT).png
ci-port: $(PORT_DIR)/3_1_global.odb $(PORT_DIR)/reports/floorplan_check.rpt check-floorplan-bad check-stage-bad \
  $(PORT_DIR)/eq/report.json
include flow/tso_top/rules.mk
include flow/tso_top/eco.mk
include flow/handoff.mk
include tools/coupling.mk

# Function checks of the sign-off command on the top: the bench runs, coverage and mutants
.PHONY: ci-function
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci-function

# Everything CI runs at each landing
ci: ci-function ci-port early-port early-top

# Both levels from a clean checkout to GDS, the sign-off command on each, the top's final
# netlist proved equal to the RTL, then the project's checks. The top's sign-off reads the
# partition's own finished run, for its levels check and for the partitions' power, so the
# partition's run ends first. Run beside it, the top's finds no partition run and leaves the
# partitions' power out.
.PHONY: signoff
signoff:
	$(MAKE) signoff-port
	$(MAKE) signoff-top
	$(MAKE) top-equiv
	$(MAKE) checks

# Equivalence of the top's final netlist with the RTL, by the synthesis tool's reference and
# the equivalence checker, in functional mode as the partition's. The partition is compared at
# its pins, as a macro with its timing view.
TOP_EQUIV_SETTINGS = EQUIV_CLOCKS='fabric_clk ref_clk test_clk' EQUIV_CONSTANTS='scan_en=0 test_mode=0' \
  EQUIV_REMOVED_PORTS=scan_out

$(TOP_DIR)/stamps/equiv: FORCE | $(TOP_DIR)/6_final.odb
	$(call stamp,$@,$(TOP_DIR)/6_final.v $(TOP_RTL) tools/equiv.sh,$(TOP_SLOW_LIBS) $(subst ',,$(TOP_EQUIV_SETTINGS)) $(THREADS))

$(TOP_DIR)/eq/report.json: $(TOP_DIR)/stamps/equiv
	$(call equiv_proof,$(TOP),$(TOP_DIR),$(TOP_DIR)/6_final.v,$(TOP_RTL),$(TOP_INCLUDE),$(TOP_SLOW_LIBS),$(TOP_EQUIV_SETTINGS))

.PHONY: top-equiv
top-equiv: $(TOP_DIR)/eq/report.json

# The scan check that the chain walk asks for must refuse the top after its clock tree with
# one chain cut short, another ending on a synchronizer's first stage and a first stage
# before a lockup latch.
.PHONY: check-scan-chains-bad
check-scan-chains-bad: $(TOP_DIR)/4_1_cts.odb
	@rm -f $(TOP_DIR)/reports/scan_faults.checks.rpt
	@if FLOW_BLOCK=$(TOP) FLOW_RESULTS=$(TOP_DIR) FLOW_SDC='$(TOP_FLOW_SDC)' FLOW_STAGE=scan_faults $(TOP_KIT) \
	    $(PNR_RUN) tests/cases/scan_chains_bad/faults.tcl > $(TOP_DIR)/logs/scan_faults.log 2>&1; then \
	  echo "the scan check passed faulty chains"; exit 1; fi
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(TOP_DIR)/reports/scan_faults.checks.rpt || { echo "missed: $$expected"; exit 1; }; \
	done < tests/cases/scan_chains_bad/expected.txt
	@cat $(TOP_DIR)/reports/scan_faults.checks.rpt
	@echo "the scan check refused the planted faults as expected"

# Buffers of each level by kind, by the class of their loads and by the stage that placed
# them, and the spare cells, which the power grid stage places, from the stage databases of
# the latest layout
CENSUS_STAGES := 2_1_floorplan 2_2_pdn 3_1_global 3_2_place 4_1_cts 5_1_grt 5_2_route 6_final
.PHONY: census census-port census-top
census: census-port census-top
census-port: CENSUS_LEVEL_DIR = $(PORT_DIR)
census-top: CENSUS_LEVEL_DIR = $(BUILD)/$(TOP)
census-port census-top:
	@rm -rf $(CENSUS_LEVEL_DIR)/census && mkdir -p $(CENSUS_LEVEL_DIR)/census
	@for stage in $(CENSUS_STAGES); do \
	  CENSUS_STAGES='$(CENSUS_STAGES)' CENSUS_STAGE=$$stage CENSUS_DIR=$(CENSUS_LEVEL_DIR) \
	    CENSUS_WORK=$(CENSUS_LEVEL_DIR)/census CENSUS_REPORT=$(CENSUS_LEVEL_DIR)/reports/buffer_census.rpt \
	    $(PNR_RUN) scripts/buffer_census.tcl > $(CENSUS_LEVEL_DIR)/census/$$stage.log 2>&1 \
	    || { tail -5 $(CENSUS_LEVEL_DIR)/census/$$stage.log; exit 1; }; \
	done
	@cat $(CENSUS_LEVEL_DIR)/reports/buffer_census.rpt

# Spare cells of each level's final layout: count by kind, the farthest register from a
# group, and a picture with the groups marked
SPARE_CELLS = $(PYTHON_KLAYOUT) scripts/spare_cells.py

.PHONY: spares spares-port spares-top
spares: spares-port spares-top

spares-port: $(PORT_DIR)/6_final.odb
	$(SPARE_CELLS) --def $(PORT_DIR)/6_final.def --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) \
	  --reach 50 --picture runs/spares-port.png | tee $(PORT_DIR)/reports/spare_cells.rpt

spares-top: $(TOP_DIR)/6_final.odb
	$(SPARE_CELLS) --def $(TOP_DIR)/6_final.def --lef $(CHECK_LEFS) $(CHECK_PORT_LEF) \
	  --reach 50 --picture runs/spares-top.png | tee $(TOP_DIR)/reports/spare_cells.rpt

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# Project checks
# What sign-off does not measure: scan shift, four-state outputs after reset, the SLVT share,
# the top floorplan and PLL keep-out, the IR drop split between the levels, clock arrival at
# port registers across both levels, flat timing, and the layout tool's crosstalk estimate
# (check-coupling, in the tools' make include). Each check reads the latest layout of
# each level and fails, naming the file, where that layout is not built yet. Each -bad twin
# runs the check on small faulty inputs from tests/cases/ (check-coupling's from tools/, since
# they hold the layout tool's messages) and passes only when it fails as expected. Reports go
# to $(CHECKS_DIR).
CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TOP := tso_top
# The top's layout, its sign-off reports and the root of its RTL. An ECO's top would be
# $(ECO_DIR), $(BUILD)/signoff/$(TOP)-$(ECO) and $(ECO_SRC)/.
CHECK_TOP_DIR ?= $(TOP_DIR)
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/$(CHECK_TOP)
CHECK_TOP_SOURCES ?=
CHECK_PORT_NETLIST ?= $(PORT_DIR)/6_final.v
CHECK_PORT_DEF ?= $(PORT_DIR)/6_final.def
CHECK_PORT_SPEF ?= $(PORT_DIR)/6_final.spef
CHECK_PORT_LEF ?= $(PORT_DIR)/$(PORT).lef
# flow/tso_top/rules.mk sets these three to build/tso_top's files with ':=', which a '?=' here
# would leave in force: they are set again so that CHECK_TOP_DIR moves them.
CHECK_TOP_NETLIST := $(CHECK_TOP_DIR)/6_final.v
CHECK_TOP_DEF := $(CHECK_TOP_DIR)/6_final.def
CHECK_TOP_SPEF := $(CHECK_TOP_DIR)/6_final.spef
CHECK_BLOCKS := u_port0 u_port1 u_port2 u_port3

CHECK_SLOW_LIBS := $(KIT_SLOW_LIBS) $(KIT_LIB_DIR)/fakeregfile_128x64.lib views/core_pll_ss.lib
CHECK_FAST_LIBS := $(call kit_libs,FF) $(foreach macro,$(KIT_MACROS) fakeregfile_128x64,$(KIT_LIB_DIR)/$(macro).lib) \
  views/core_pll_ff.lib
CHECK_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(PLATFORM)/lef/fakeregfile_128x64.lef views/core_pll.lef

check-scan-shift check-scan-shift-port check-scan-shift-top check-scan-shift-bad check-port-clocks \
check-port-clocks-bad check-flat-timing check-flat-timing-bad check-coupling: THREADS := $(CHECK_THREADS)

# $(call expect_failure,COMMAND,OUTPUT,EXPECTED[,REPORT]): COMMAND, its output in OUTPUT, must
# fail, and REPORT (default OUTPUT) must hold each line of the file EXPECTED, with runs of
# spaces taken as one.
define expect_failure
	@if $(1) > $(2) 2>&1; then cat $(2); echo "passed a faulty input"; exit 1; fi
	@while read -r expected; do \
	  tr -s ' ' < $(or $(4),$(2)) | grep -qF -- "$$expected" || { cat $(or $(4),$(2)); echo "missed: $$expected"; exit 1; }; \
	done < $(3)
endef

# Scan shift
# A pattern is shifted through every chain of the final netlist on the test clock, with the
# kit's cell models. The bench's clock gate model is left out, since the kit has its own.
CHECK_CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(PLATFORM)/verilog/stdcell/*.v))
CHECK_MACRO_MODELS := $(filter-out %/ICGx1_ASAP7_75t_R.sv,$(wildcard tb/models/*.sv))
# The functional data inputs take random values on every shift cycle: the shift constraints
# cut the D checks of the scan flops, and the partitions' tx_ready, on the ground that no
# scan flop samples them in shift.
PORT_SHIFT_TOGGLED := 'desc_*' 'lane_*' rdreq_ready rpt_ready tx_ready
TOP_SHIFT_TOGGLED := 'desc_*' 'cpl_*' rdreq_ready rpt_ready 'tx*_ready'
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --cell-models $(CHECK_CELL_MODELS) --simulator 'env SIM_THREADS=$(THREADS) $(SIM_RUN)'

.PHONY: check-scan-shift check-scan-shift-port check-scan-shift-top check-scan-shift-bad
check-scan-shift: check-scan-shift-port check-scan-shift-top

check-scan-shift-port:
	@mkdir -p $(CHECKS_DIR)/scan_shift
	$(SCAN_SHIFT) --netlist $(CHECK_PORT_NETLIST) --top $(PORT) --clock clk --liberty $(CHECK_SLOW_LIBS) \
	  --toggle $(PORT_SHIFT_TOGGLED) \
	  --macro-models $(CHECK_MACRO_MODELS) --work $(CHECKS_DIR)/scan_shift/$(PORT) | tee $(CHECKS_DIR)/scan_shift/$(PORT).rpt

check-scan-shift-top:
	@mkdir -p $(CHECKS_DIR)/scan_shift
	$(SCAN_SHIFT) --netlist $(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST) --top $(CHECK_TOP) --clock test_clk \
	  --toggle $(TOP_SHIFT_TOGGLED) --liberty $(CHECK_SLOW_LIBS) --macro-models $(CHECK_MACRO_MODELS) --work $(CHECKS_DIR)/scan_shift/$(CHECK_TOP) \
	  | tee $(CHECKS_DIR)/scan_shift/$(CHECK_TOP).rpt

check-scan-shift-bad:
	@mkdir -p $(CHECKS_DIR)/scan_shift
	$(call expect_failure,$(SCAN_SHIFT) --netlist tests/cases/scan_shift_bad/bad.v --top scan_bad --clock clk \
	  --liberty $(CHECK_SLOW_LIBS) --work $(CHECKS_DIR)/scan_shift/bad,$(CHECKS_DIR)/scan_shift/bad.rpt,tests/cases/scan_shift_bad/expected.txt)
	$(SCAN_SHIFT) --netlist tests/cases/scan_shift_toggle_bad/bad.v --top scan_toggle_bad --clock clk \
	  --liberty $(CHECK_SLOW_LIBS) --work $(CHECKS_DIR)/scan_shift/toggle_held > $(CHECKS_DIR)/scan_shift/toggle_held.rpt
	$(call expect_failure,$(SCAN_SHIFT) --netlist tests/cases/scan_shift_toggle_bad/bad.v --top scan_toggle_bad \
	  --clock clk --toggle data_in --liberty $(CHECK_SLOW_LIBS) --work $(CHECKS_DIR)/scan_shift/toggle_bad,$(CHECKS_DIR)/scan_shift/toggle_bad.rpt,tests/cases/scan_shift_toggle_bad/expected.txt)
	@echo "scan_shift refused the bad netlist, and the one whose clock a toggled input gates, as expected"

# Four-state outputs after reset
# The harnesses in tests/four_state/ reset the RTL as the interface's Resets section gives it
# and then check every control output for x and z at each 100 ps.
CHECK_PORT_RTL := $(PORT_RTL) $(wildcard tb/models/*.sv)
CHECK_TOP_RTL := $(addprefix $(CHECK_TOP_SOURCES),rtl/common/tso_pkg.sv rtl/port/tso_port_pkg.sv \
  $(filter-out %/tso_pkg.sv,$(wildcard rtl/common/*.sv)) $(filter-out %/tso_port_pkg.sv,$(wildcard rtl/port/*.sv)) \
  $(wildcard rtl/top/tso_*.sv)) $(wildcard tb/models/*.sv)
CHECK_BAD_PORT := tests/cases/four_state_bad/tso_port.sv

FOUR_STATE_PORT ?= $(PORT)
FOUR_STATE_TOP ?= $(CHECK_TOP)

# The top harness runs on the top's synthesized netlist too, where an unknown select is not
# taken as the else branch of an if, as it is in the RTL. The partitions are their RTL, and
# the cells the kit's RVT models, copied under the LVT and SLVT names without the shared
# primitives.
CHECK_TOP_SYNTH := $(CHECK_TOP_DIR)/1_synth.v
CHECK_TOP_GATES_PORT := $(CHECK_TOP_SOURCES)rtl/port/tso_port.sv
FOUR_STATE_CELLS := $(CHECKS_DIR)/four_state/cells
CHECK_TOP_GATES = $(CHECK_TOP_SYNTH) $(CHECK_CELL_MODELS) $(foreach flavour,L SL,$(addprefix $(FOUR_STATE_CELLS)/$(flavour)_,\
  $(notdir $(CHECK_CELL_MODELS)))) $(CHECK_MACRO_MODELS) $(addprefix $(CHECK_TOP_SOURCES),$(filter-out rtl/port/tso_port.sv,$(PORT_RTL))) \
  $(CHECK_TOP_GATES_PORT)

# $(call four_state,NAME,HARNESS,FILES): one run, its log in $(CHECKS_DIR)/four_state/NAME.log
define four_state
	@mkdir -p $(CHECKS_DIR)/four_state
	@printf '%s\n' $(3) tests/four_state/$(2)_tb.sv > $(CHECKS_DIR)/four_state/$(1).f
	$(SIM_RUN) four_state_$(2)_tb $(CHECKS_DIR)/four_state/$(1).f $(CHECKS_DIR)/four_state/$(1).log \
	  || { grep -E 'ERROR|error|four_state' $(CHECKS_DIR)/four_state/$(1).log | head -20; exit 1; }
	@grep -E '^four_state' $(CHECKS_DIR)/four_state/$(1).log
	@grep -q '^four_state .*: PASS' $(CHECKS_DIR)/four_state/$(1).log
endef

.PHONY: check-four-state check-four-state-port check-four-state-top check-four-state-top-netlist check-four-state-bad
check-four-state: check-four-state-port check-four-state-top check-four-state-top-netlist

check-four-state-port:
	$(call four_state,$(FOUR_STATE_PORT),port,$(CHECK_PORT_RTL))

check-four-state-top:
	$(call four_state,$(FOUR_STATE_TOP),top,$(CHECK_TOP_RTL))

check-four-state-top-netlist:
	@test -f $(CHECK_TOP_SYNTH) || { echo "FAIL four_state: no netlist $(CHECK_TOP_SYNTH)"; exit 1; }
	@mkdir -p $(FOUR_STATE_CELLS)
	@for flavour in L SL; do \
	  for model in $(CHECK_CELL_MODELS); do \
	    perl -0pe 's/^\s*primitive\b.*?^\s*endprimitive\b//gms; s/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$model \
	      > $(FOUR_STATE_CELLS)/$${flavour}_$$(basename $$model); \
	  done; \
	done
	$(call four_state,$(FOUR_STATE_TOP)_netlist,top,$(CHECK_TOP_GATES))

check-four-state-bad:
	@mkdir -p $(CHECKS_DIR)/four_state
	$(call expect_failure,$(MAKE) --no-print-directory check-four-state-port FOUR_STATE_PORT=bad_port \
	  CHECK_PORT_RTL='$(CHECK_BAD_PORT) $(wildcard tb/models/*.sv)',$(CHECKS_DIR)/four_state/bad_port.out,\
	  tests/cases/four_state_bad/expected_port.txt)
	$(call expect_failure,$(MAKE) --no-print-directory check-four-state-top FOUR_STATE_TOP=bad_top \
	  CHECK_TOP_RTL='$(patsubst $(CHECK_TOP_SOURCES)rtl/port/tso_port.sv,$(CHECK_BAD_PORT),$(CHECK_TOP_RTL))',$(CHECKS_DIR)/four_state/bad_top.out,\
	  tests/cases/four_state_bad/expected_top.txt)
	$(call expect_failure,$(MAKE) --no-print-directory check-four-state-top-netlist FOUR_STATE_TOP=bad_top \
	  CHECK_TOP_GATES_PORT=$(CHECK_BAD_PORT),$(CHECKS_DIR)/four_state/bad_top_netlist.out,\
	  tests/cases/four_state_bad/expected_top.txt)
	@echo "four_state refused a partition with an unreset frame valid, alone, in the top and in the top's netlist"

# SLVT share
# At most 28% of the standard cells of each level's final netlist are SLVT.
.PHONY: check-slvt check-slvt-port check-slvt-top check-slvt-bad
check-slvt: check-slvt-port check-slvt-top

check-slvt-port: CHECK_SLVT_NETLIST = $(CHECK_PORT_NETLIST)
check-slvt-top: CHECK_SLVT_NETLIST = $(CHECK_TOP_NETLIST)
check-slvt-port check-slvt-top: check-slvt-%:
	@mkdir -p $(CHECKS_DIR)/slvt
	@test -f $(CHECK_SLVT_NETLIST) || { echo "FAIL slvt: no netlist $(CHECK_SLVT_NETLIST)"; exit 1; }
	$(PYTHON) scripts/netlist_cells.py --max-slvt 28 $(CHECK_SLVT_NETLIST) 2>&1 | tee $(CHECKS_DIR)/slvt/$*.rpt

check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)/slvt
	$(call expect_failure,$(PYTHON) scripts/netlist_cells.py --max-slvt 28 tests/cases/slvt_bad/bad.v,\
	  $(CHECKS_DIR)/slvt/bad.rpt,tests/cases/slvt_bad/expected.txt)
	@echo "the SLVT count refused the bad netlist as expected"

# Top floorplan and PLL keep-out
FLOORPLAN_TOP = $(PYTHON) scripts/floorplan_top.py
FLOORPLAN_CASES := tests/cases/floorplan_top_bad

.PHONY: check-floorplan-top check-floorplan-top-bad
check-floorplan-top:
	@mkdir -p $(CHECKS_DIR)/floorplan_top
	$(FLOORPLAN_TOP) --top-def $(CHECK_TOP_DEF) --partition-def $(CHECK_PORT_DEF) \
	  --partition-settings $(PORT_DIR)/reports/flow_settings.json --lef $(CHECK_LEFS) $(CHECK_PORT_LEF) \
	  | tee $(CHECKS_DIR)/floorplan_top/report.rpt

# The base case must pass, and each case with one fault planted must fail on that fault.
check-floorplan-top-bad:
	@mkdir -p $(CHECKS_DIR)/floorplan_top
	$(FLOORPLAN_TOP) --top-def $(FLOORPLAN_CASES)/top.def --partition-def $(FLOORPLAN_CASES)/partition.def \
	  --partition-settings $(FLOORPLAN_CASES)/partition_settings.json --lef $(CHECK_LEFS) $(FLOORPLAN_CASES)/tso_port.lef \
	  > $(CHECKS_DIR)/floorplan_top/base.rpt || { cat $(CHECKS_DIR)/floorplan_top/base.rpt; exit 1; }
	@for fault in $$(cut -d' ' -f1 $(FLOORPLAN_CASES)/expected.txt | sort -u); do \
	  top=$(FLOORPLAN_CASES)/top.def; partition=$(FLOORPLAN_CASES)/partition.def; \
	  case $$fault in top_*) top=$(FLOORPLAN_CASES)/$$fault;; *) partition=$(FLOORPLAN_CASES)/$$fault;; esac; \
	  report=$(CHECKS_DIR)/floorplan_top/$${fault%.def}.rpt; \
	  if $(FLOORPLAN_TOP) --top-def $$top --partition-def $$partition \
	      --partition-settings $(FLOORPLAN_CASES)/partition_settings.json \
	      --lef $(CHECK_LEFS) $(FLOORPLAN_CASES)/tso_port.lef > $$report; then \
	    cat $$report; echo "passed $$fault"; exit 1; fi; \
	  grep -F "$$fault " $(FLOORPLAN_CASES)/expected.txt | cut -d' ' -f2- | while read -r expected; do \
	    grep -qF -- "$$expected" $$report || { cat $$report; echo "$$fault missed: $$expected"; exit 1; }; \
	  done; \
	done
	@echo "floorplan_top passed the base case and refused each planted fault"

# Frozen release
# An ECO starts from the released top's routed database, so make must rebuild it byte for
# byte from the unchanged sources: each level's synthesized and routed netlists, DEF and SPEF
# file against the sums that make release-sums wrote in the release run. The GDS is left out,
# since the stream writes its date into it, and the DEF that it is streamed from is in.
FROZEN_RELEASE := 1.5
FROZEN_SUMS := runs/release-$(FROZEN_RELEASE).sha256
FROZEN_FILES := $(foreach level,$(PORT) $(TOP),$(addprefix $(level)/,1_synth.v 6_final.def 6_final.v 6_final.spef))

# $(call frozen_sums,FILE) writes the sums of the built files into FILE.
frozen_sums = cd $(BUILD) && sha256sum $(FROZEN_FILES) > $(CURDIR)/$(1).new && mv $(CURDIR)/$(1).new $(CURDIR)/$(1)

.PHONY: release-sums check-frozen-rebuild check-frozen-rebuild-bad
release-sums:
	$(call frozen_sums,$(FROZEN_SUMS))
	@cat $(FROZEN_SUMS)

check-frozen-rebuild:
	@mkdir -p $(CHECKS_DIR)/frozen
	@test -f $(FROZEN_SUMS) || { echo "FAIL frozen: $(FROZEN_SUMS) is missing"; exit 1; }
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/$(FROZEN_SUMS) | tee $(CURDIR)/$(CHECKS_DIR)/frozen/report.rpt

# The sums of this build must pass, and the same list with one sum changed must fail,
# naming the file.
check-frozen-rebuild-bad:
	@mkdir -p $(CHECKS_DIR)/frozen
	$(call frozen_sums,$(CHECKS_DIR)/frozen/built.sha256)
	$(MAKE) --no-print-directory check-frozen-rebuild FROZEN_SUMS=$(CHECKS_DIR)/frozen/built.sha256 \
	  CHECKS_DIR=$(CHECKS_DIR)/frozen/built > $(CHECKS_DIR)/frozen/built.out 2>&1 || { cat $(CHECKS_DIR)/frozen/built.out; exit 1; }
	awk 'NR == 1 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' $(CHECKS_DIR)/frozen/built.sha256 \
	  > $(CHECKS_DIR)/frozen/bad.sha256
	@echo "$(firstword $(FROZEN_FILES)): FAILED" > $(CHECKS_DIR)/frozen/expected.txt
	$(call expect_failure,$(MAKE) --no-print-directory check-frozen-rebuild FROZEN_SUMS=$(CHECKS_DIR)/frozen/bad.sha256 \
	  CHECKS_DIR=$(CHECKS_DIR)/frozen/bad,$(CHECKS_DIR)/frozen/bad.out,$(CHECKS_DIR)/frozen/expected.txt)
	@echo "the frozen rebuild check passed this build's sums and refused a changed one as expected"

# IR drop between the levels, from sign-off's report of each
IR_CASES := tests/cases/ir_split_bad

.PHONY: check-ir-split check-ir-split-bad
check-ir-split:
	@mkdir -p $(CHECKS_DIR)/ir_split
	$(PYTHON) scripts/ir_split.py --partition $(BUILD)/signoff/$(PORT)/report.json \
	  --top $(CHECK_TOP_SIGNOFF)/report.json | tee $(CHECKS_DIR)/ir_split/report.rpt

check-ir-split-bad:
	@mkdir -p $(CHECKS_DIR)/ir_split
	$(PYTHON) scripts/ir_split.py --partition $(IR_CASES)/partition.json --top $(IR_CASES)/top.json > $(CHECKS_DIR)/ir_split/base.rpt
	$(PYTHON) scripts/ir_split.py --partition $(IR_CASES)/partition_level.json --top $(IR_CASES)/top.json > $(CHECKS_DIR)/ir_split/level.rpt
	@while read -r partition top expected; do \
	  report=$(CHECKS_DIR)/ir_split/$${top%.json}_$${partition%.json}.rpt; \
	  if $(PYTHON) scripts/ir_split.py --partition $(IR_CASES)/$$partition --top $(IR_CASES)/$$top > $$report; then \
	    cat $$report; echo "passed $$partition with $$top"; exit 1; fi; \
	  tr -s ' ' < $$report | grep -qF -- "$$expected" || { cat $$report; echo "missed: $$expected"; exit 1; }; \
	done < $(IR_CASES)/cases.txt
	@echo "ir_split passed the good reports and refused each bad one"

# Flat sessions in the router
# $(call flat_run,SCRIPT,MODE,CORNER,REPORT,DESIGN): one session at one mode and corner
# (slow or fast), the shell's corner variable taken as slow unless it is fast.
flat_run = CHECK_NAME=$(basename $(notdir $(1))) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_REPORT=$(4) \
  CHECK_LIBS="$$(if [ $(3) = fast ]; then echo '$(CHECK_FAST_LIBS)'; else echo '$(CHECK_SLOW_LIBS)'; fi)" $(5) \
  $(PNR_RUN) $(1)

CHECK_FLAT_DESIGN = CHECK_NETLISTS='$(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST)' CHECK_TOP=$(CHECK_TOP) \
  CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) CHECK_BLOCK_SPEF=$(CHECK_PORT_SPEF) CHECK_BLOCKS='$(CHECK_BLOCKS)'

# Port registers and forwarded clocks
# The registers on port paths are held to sign-off's bar for ASAP7, the larger of 5% of the
# period and 30 ps off the mean, here with the partitions' registers in place. macN_clk is held
# to 30 ps of the mean arrival at port N's frame registers.
CHECK_CLOCK_SETTINGS = CHECK_PORT_EXCLUDE='fabric_clk ref_clk test_clk fabric_rst_n core_rst_n ref_rst_n test_mode scan_en scan_in* scan_out* mac*_clk' \
  CHECK_BLOCK_FRAME='tx_*' CHECK_SKEW_SHARE=0.05 CHECK_SKEW_LEAST=30 CHECK_MAC_LIMIT=30
CLOCK_CASES := tests/cases/port_clocks_bad

.PHONY: check-port-clocks check-port-clocks-bad
check-port-clocks:
	@mkdir -p $(CHECKS_DIR)/port_clocks
	@failed=0; for corner in slow fast; do \
	  report=$(CHECKS_DIR)/port_clocks/func_$$corner.rpt; \
	  $(call flat_run,scripts/port_clocks.tcl,func,$$corner,$$report,$(CHECK_FLAT_DESIGN) CHECK_SDC=constraints/$(CHECK_TOP).func.sdc \
	    $(CHECK_CLOCK_SETTINGS) CHECK_MAC_CLOCKS='mac0_clk mac1_clk mac2_clk mac3_clk' CHECK_FRAME_PORTS='tx0_* tx1_* tx2_* tx3_*') \
	    > $${report%.rpt}.log 2>&1 || failed=1; \
	  cat $$report 2>/dev/null || tail -20 $${report%.rpt}.log; \
	done; test $$failed -eq 0

check-port-clocks-bad:
	@mkdir -p $(CHECKS_DIR)/port_clocks
	$(call expect_failure,$(call flat_run,scripts/port_clocks.tcl,func,slow,$(CHECKS_DIR)/port_clocks/bad.rpt,\
	  CHECK_NETLISTS='$(CLOCK_CASES)/port.v $(CLOCK_CASES)/top.v' CHECK_TOP=tiny_top CHECK_TOP_SPEF=$(CLOCK_CASES)/top.spef \
	  CHECK_BLOCK_SPEF=$(CLOCK_CASES)/port.spef CHECK_BLOCKS='u_port0 u_port1' CHECK_SDC=$(CLOCK_CASES)/func.sdc \
	  $(CHECK_CLOCK_SETTINGS) CHECK_MAC_CLOCKS='mac0_clk mac1_clk' CHECK_FRAME_PORTS='tx0_* tx1_*'),\
	  $(CHECKS_DIR)/port_clocks/bad.log,$(CLOCK_CASES)/expected.txt,$(CHECKS_DIR)/port_clocks/bad.rpt)
	@echo "port_clocks refused the late MAC clock as expected"

# Flat timing
# Both modes at the slow and the fast corner, one session each. The PLL's control pins are
# timed to the reference with its Liberty's 150 ps setup and 100 ps hold.
CHECK_PLL_PINS := u_pll/enable u_pll/fb_div[*] u_pll/ref_div[*]
TIMING_CASES := tests/cases/flat_timing_bad

.PHONY: check-flat-timing check-flat-timing-bad
check-flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@failed=0; for mode in func shift; do for corner in slow fast; do \
	  report=$(CHECKS_DIR)/flat_timing/$${mode}_$$corner.rpt; \
	  $(call flat_run,scripts/flat_timing.tcl,$$mode,$$corner,$$report,$(CHECK_FLAT_DESIGN) \
	    CHECK_SDC=constraints/$(CHECK_TOP).$$mode.sdc CHECK_PLL_PINS='$(CHECK_PLL_PINS)') > $${report%.rpt}.log 2>&1 \
	    || failed=1; \
	  cat $$report 2>/dev/null || tail -20 $${report%.rpt}.log; \
	done; done; test $$failed -eq 0

TIMING_CASE_DESIGN = CHECK_NETLISTS='$(TIMING_CASES)/port.v $(TIMING_CASES)/top.v' CHECK_TOP=tiny_top \
  CHECK_BLOCK_SPEF=$(TIMING_CASES)/port.spef CHECK_BLOCKS='u_port0 u_port1' CHECK_SDC=$(TIMING_CASES)/func.sdc \
  CHECK_PLL_PINS=u_pll/enable

check-flat-timing-bad:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	$(call expect_failure,$(call flat_run,scripts/flat_timing.tcl,func,slow,$(CHECKS_DIR)/flat_timing/bad.rpt,\
	  $(TIMING_CASE_DESIGN) CHECK_TOP_SPEF=$(TIMING_CASES)/top.spef),$(CHECKS_DIR)/flat_timing/bad.log,\
	  $(TIMING_CASES)/expected.txt,$(CHECKS_DIR)/flat_timing/bad.rpt)
	$(call expect_failure,$(call flat_run,scripts/flat_timing.tcl,func,slow,$(CHECKS_DIR)/flat_timing/unrouted.rpt,\
	  $(TIMING_CASE_DESIGN) CHECK_TOP_SPEF=$(TIMING_CASES)/unrouted.spef),$(CHECKS_DIR)/flat_timing/unrouted.log,\
	  $(TIMING_CASES)/expected_missing.txt,$(CHECKS_DIR)/flat_timing/unrouted.rpt)
	$(call expect_failure,$(call flat_run,scripts/flat_timing.tcl,func,fast,$(CHECKS_DIR)/flat_timing/floor.rpt,\
	  $(TIMING_CASE_DESIGN) CHECK_TOP_SPEF=$(TIMING_CASES)/top.spef),$(CHECKS_DIR)/flat_timing/floor.log,\
	  $(TIMING_CASES)/expected_floor.txt,$(CHECKS_DIR)/flat_timing/floor.rpt)
	@echo "flat_timing refused the PLL hold fault and the short budget, a top without parasitics, and setup under its floor"

# All checks, each level on its own, and their twins, each to the end with one line of result.
# The lines also go to $(CHECKS_DIR)/summary.txt, which is removed first and written only once
# every check has run, so that it never speaks for an earlier or unfinished run.
# The frozen-rebuild check has no frozen start to judge in a release run: it joins CHECK_RUNS
# with the next ECO, and its twin runs on this build's own sums.
CHECK_RUNS := check-scan-shift-port check-scan-shift-top check-four-state-port check-four-state-top \
  check-four-state-top-netlist check-slvt-port check-slvt-top check-floorplan-top check-ir-split check-port-clocks check-flat-timing check-coupling
CHECK_TWINS := $(addsuffix -bad,check-frozen-rebuild check-scan-shift check-scan-chains check-four-state check-slvt check-floorplan-top \
  check-ir-split check-port-clocks check-flat-timing check-handoff-sums check-coupling)
.PHONY: checks
checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/summary.txt $(CHECKS_DIR)/summary.txt.new
	@passed=0; failed=0; \
	for target in $(CHECK_RUNS) $(CHECK_TWINS); do \
	  if $(MAKE) --no-print-directory $$target > $(CHECKS_DIR)/$$target.log 2>&1; then \
	    passed=$$((passed + 1)); echo "pass $$target" | tee -a $(CHECKS_DIR)/summary.txt.new; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$target: $$(grep -hE '^FAIL|missing|missed|Error' $(CHECKS_DIR)/$$target.log | head -1)" \
	      | tee -a $(CHECKS_DIR)/summary.txt.new; \
	  fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed" | tee -a $(CHECKS_DIR)/summary.txt.new; \
	mv $(CHECKS_DIR)/summary.txt.new $(CHECKS_DIR)/summary.txt; \
	test $$failed -eq 0

# Report excerpts
# Short excerpts of a run's sign-off and check reports, one text file per topic in
# EXCERPTS_DIR, for the run records. Nothing is written unless every file and section that
# the topics need reads in full.
EXCERPTS_DIR ?= runs/release-1.5
EXCERPTS = $(PYTHON) scripts/report_excerpts.py --partition $(PORT) --top $(CHECK_TOP) --blocks $(CHECK_BLOCKS)
EXCERPT_CASES := tests/cases/excerpts_bad

.PHONY: excerpts excerpts-bad
excerpts:
	$(EXCERPTS) --top $(notdir $(CHECK_TOP_SIGNOFF)) --build $(BUILD) --out $(EXCERPTS_DIR)

# The base case must be written. A top report without its slack check and the summary of an
# unfinished make checks must each stop the excerpts, with nothing written.
excerpts-bad:
	@rm -rf $(CHECKS_DIR)/excerpts_bad && mkdir -p $(CHECKS_DIR)/excerpts_bad
	$(EXCERPTS) --build $(EXCERPT_CASES)/base --out $(CHECKS_DIR)/excerpts_bad/base --topics timing verdicts \
	  > $(CHECKS_DIR)/excerpts_bad/base.log 2>&1 || { cat $(CHECKS_DIR)/excerpts_bad/base.log; exit 1; }
	$(call expect_failure,$(EXCERPTS) --build $(EXCERPT_CASES)/bad --out $(CHECKS_DIR)/excerpts_bad/bad \
	  --topics timing verdicts,$(CHECKS_DIR)/excerpts_bad/bad.log,$(EXCERPT_CASES)/expected.txt)
	@test ! -e $(CHECKS_DIR)/excerpts_bad/bad || { echo "report_excerpts wrote into $(CHECKS_DIR)/excerpts_bad/bad"; exit 1; }
	@echo "report_excerpts wrote the base case and refused the missing slack check and the unfinished summary"
