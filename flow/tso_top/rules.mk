# tso_top: synthesis, floorplan and power grid, and the early sign-off check
#
# The partition is hardened, so its RTL stays out of the top's synthesis and
# layout, which take its LEF abstract and timing view from the partition's build.

TOP := tso_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_DESIGN := designs/$(TOP).json
TOP_RTL ?= $(filter-out rtl/port/%,$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)))
TOP_INCLUDE := rtl/common
TOP_SDC := constraints/$(TOP).func.sdc
TOP_SETUP := flow/$(TOP)/setup.tcl
TOP_CLOCK_GATES := *.u_icg

# Macros of the top: the reorder buffer's register files, the PLL and the partition
TOP_MACRO_LEFS := $(PLATFORM)/lef/fakeregfile_128x64.lef views/core_pll.lef $(PORT_DIR)/$(PORT).lef
TOP_SLOW_LIBS := $(KIT_SLOW_LIBS) $(KIT_LIB_DIR)/fakeregfile_128x64.lib views/core_pll_ss.lib $(PORT_DIR)/$(PORT)_ss.lib
TOP_KIT = KIT_MACRO_LEFS='$(KIT_MACRO_LEFS) $(TOP_MACRO_LEFS)' KIT_SLOW_LIBS='$(TOP_SLOW_LIBS)'

# $(call top_pnr,SCRIPT,STAGE,VARIABLES) runs one layout script on the top, logging into $(TOP_DIR)/logs.
define top_pnr
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	FLOW_BLOCK=$(TOP) FLOW_RESULTS=$(TOP_DIR) FLOW_SDC='$(TOP_SDC)' FLOW_STAGE=$(2) $(TOP_KIT) $(3) \
	  $(PNR_RUN) $(1) > $(TOP_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/$(2).log; exit 1; }
endef

# 1 Synthesis
$(TOP_DIR)/stamps/synth: FORCE | $(PORT_DIR)/$(PORT)_ss.lib $(PORT_DIR)/$(PORT).lef
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(PORT_DIR)/$(PORT)_ss.lib views/core_pll_ss.lib,\
	  $(TOP_SLOW_LIBS) $(KIT_DONT_USE) $(TOP_CLOCK_GATES) $(THREADS))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/stamps/synth
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	rm -rf $(TOP_DIR)/1_synth.stages
	SYNTH_TOP=$(TOP) SYNTH_FILES='$(TOP_RTL)' SYNTH_INCLUDE=$(TOP_INCLUDE) \
	SYNTH_LIBS='$(TOP_SLOW_LIBS)' SYNTH_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(TOP_MACRO_LEFS)' \
	SYNTH_DONT_USE='$(KIT_DONT_USE)' SYNTH_CLOCK_GATE_CELLS='$(TOP_CLOCK_GATES)' \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_OUT=$@ SYNTH_STAGES=$(TOP_DIR)/1_synth.stages SYNTH_REPORTS=$(TOP_DIR)/reports \
	  $(SYNTH_RUN) > $(TOP_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/1_synth.log; exit 1; }
	$(PYTHON) scripts/netlist_cells.py --max-slvt 28 $@ | tee $(TOP_DIR)/reports/synth_mix.rpt

# 2 Floorplan, scan flops and power grid
$(TOP_DIR)/stamps/floorplan: FORCE | $(TOP_DIR)/1_synth.v
	$(call stamp,$@,$(TOP_DIR)/1_synth.v $(TOP_SDC) $(FLOW_LIB) $(TOP_SETUP) flow/$(TOP)/floorplan.tcl $(TOP_MACRO_LEFS),\
	  $(PNR_SETTINGS) $(TOP_SLOW_LIBS))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call top_pnr,flow/$(TOP)/floorplan.tcl,2_1_floorplan)

$(TOP_DIR)/stamps/pdn: FORCE | $(TOP_DIR)/2_1_floorplan.odb
	$(call stamp,$@,$(TOP_DIR)/2_1_floorplan.odb $(FLOW_LIB) $(TOP_SETUP) flow/$(TOP)/pdn.tcl,$(PNR_SETTINGS) $(TOP_SLOW_LIBS))

$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/stamps/pdn
	$(call top_pnr,flow/$(TOP)/pdn.tcl,2_2_pdn)

# Constraints and taps of the top before routing, on the power grid's DEF
.PHONY: synth-top floorplan-top early-top
synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_2_pdn.odb
early-top: $(TOP_DIR)/2_2_pdn.odb
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --early $(TOP_DIR)/2_2_pdn.def 2>&1 | tee $(TOP_DIR)/logs/early.log
