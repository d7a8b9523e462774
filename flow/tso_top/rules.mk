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
# The flow reads a few additions of its own after the functional constraints.
TOP_FLOW_SDC := $(TOP_SDC) constraints/$(TOP).flow.sdc
TOP_SETUP := flow/$(TOP)/setup.tcl
TOP_CLOCK_GATES := *.u_icg

# Macros of the top: the reorder buffer's register files, the PLL and the partition
TOP_MACRO_LEFS := $(PLATFORM)/lef/fakeregfile_128x64.lef views/core_pll.lef $(PORT_DIR)/$(PORT).lef
TOP_SLOW_LIBS := $(KIT_SLOW_LIBS) $(KIT_LIB_DIR)/fakeregfile_128x64.lib views/core_pll_ss.lib $(PORT_DIR)/$(PORT)_ss.lib
TOP_KIT = KIT_MACRO_LEFS='$(KIT_MACRO_LEFS) $(TOP_MACRO_LEFS)' KIT_SLOW_LIBS='$(TOP_SLOW_LIBS)'

# $(call top_pnr,SCRIPT,STAGE,VARIABLES) runs one layout script on the top, logging into $(TOP_DIR)/logs.
define top_pnr
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	FLOW_BLOCK=$(TOP) FLOW_RESULTS=$(TOP_DIR) FLOW_SDC='$(TOP_FLOW_SDC)' FLOW_STAGE=$(2) $(TOP_KIT) $(3) \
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
	$(call stamp,$@,$(TOP_DIR)/1_synth.v $(TOP_FLOW_SDC) $(FLOW_LIB) $(PNR_HOOKS) $(TOP_SETUP) flow/$(TOP)/floorplan.tcl $(TOP_MACRO_LEFS),\
	  $(PNR_SETTINGS) $(TOP_SLOW_LIBS))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call top_pnr,flow/$(TOP)/floorplan.tcl,2_1_floorplan)

$(TOP_DIR)/stamps/pdn: FORCE | $(TOP_DIR)/2_1_floorplan.odb
	$(call stamp,$@,$(TOP_DIR)/2_1_floorplan.odb $(FLOW_LIB) $(PNR_HOOKS) $(TOP_SETUP) flow/$(TOP)/pdn.tcl,$(PNR_SETTINGS) $(TOP_SLOW_LIBS))

$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/stamps/pdn
	$(call top_pnr,flow/$(TOP)/pdn.tcl,2_2_pdn)

# Constraints and taps of the top before routing, on the power grid's DEF
.PHONY: synth-top floorplan-top early-top
synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_2_pdn.odb
early-top: $(TOP_DIR)/2_2_pdn.odb $(PORT_VIEWS) $(PORT_DIR)/$(PORT).gds
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --early $(TOP_DIR)/2_2_pdn.def 2>&1 | tee $(TOP_DIR)/logs/early.log

# 3 Placement: global placement with the scan chains stitched, then repair and legalization
TOP_PNR_SETTINGS = $(PNR_SETTINGS) $(TOP_SLOW_LIBS)

$(TOP_DIR)/stamps/global: FORCE | $(TOP_DIR)/2_2_pdn.odb
	$(call stamp,$@,$(TOP_DIR)/2_2_pdn.odb $(TOP_FLOW_SDC) $(FLOW_LIB) $(PNR_HOOKS) $(TOP_SETUP) flow/$(TOP)/scan.tcl flow/$(TOP)/checks.tcl flow/$(TOP)/place.tcl,$(TOP_PNR_SETTINGS))

$(TOP_DIR)/3_1_global.odb: $(TOP_DIR)/stamps/global
	$(call top_pnr,flow/$(TOP)/place.tcl,3_1_global,FLOW_STEP=global)

$(TOP_DIR)/stamps/place: FORCE | $(TOP_DIR)/3_1_global.odb
	$(call stamp,$@,$(TOP_DIR)/3_1_global.odb $(TOP_FLOW_SDC) $(FLOW_LIB) $(PNR_HOOKS) $(TOP_SETUP) flow/$(TOP)/checks.tcl flow/$(TOP)/place.tcl,$(TOP_PNR_SETTINGS))

$(TOP_DIR)/3_2_place.odb: $(TOP_DIR)/stamps/place
	$(call top_pnr,flow/$(TOP)/place.tcl,3_2_place,FLOW_STEP=detail)

# 4 Clock trees and timing repair at the slow and fast corners
TOP_TYPICAL_LIBS := $(KIT_TYPICAL_LIBS) $(KIT_LIB_DIR)/fakeregfile_128x64.lib views/core_pll_tt.lib $(PORT_DIR)/$(PORT)_tt.lib
TOP_FAST_LIBS := $(KIT_FAST_LIBS) $(KIT_LIB_DIR)/fakeregfile_128x64.lib views/core_pll_ff.lib $(PORT_DIR)/$(PORT)_ff.lib
TOP_KIT += KIT_TYPICAL_LIBS='$(TOP_TYPICAL_LIBS)' KIT_FAST_LIBS='$(TOP_FAST_LIBS)'
TOP_CORNER_SETTINGS = $(TOP_PNR_SETTINGS) $(TOP_FAST_LIBS) $(TOP_TYPICAL_LIBS) $(KIT_RC_RULES)
# The partition's clock report gives the time at which its registers see the edge after its
# clock pin, which the top's trees and forwarded clocks are built to.
TOP_PARTITION_CLOCKS := $(PORT_DIR)/reports/6_final.clock.rpt
TOP_KIT += FLOW_PARTITION_CLOCKS=$(TOP_PARTITION_CLOCKS)
# The stages from the clock tree on time the partition at all three corners, so its
# views are inputs of theirs.
TOP_LAYOUT_SCRIPTS := $(FLOW_LIB) $(PNR_HOOKS) $(TOP_SETUP) flow/$(TOP)/scan.tcl flow/$(TOP)/checks.tcl $(TOP_PARTITION_CLOCKS) \
  $(PORT_VIEWS)

$(TOP_DIR)/stamps/cts: FORCE | $(TOP_DIR)/3_2_place.odb $(PORT_VIEWS)
	$(call stamp,$@,$(TOP_DIR)/3_2_place.odb $(TOP_FLOW_SDC) $(TOP_LAYOUT_SCRIPTS) flow/$(TOP)/cts.tcl $(PNR_HOOKS),$(TOP_CORNER_SETTINGS))

$(TOP_DIR)/4_1_cts.odb: $(TOP_DIR)/stamps/cts
	$(call top_pnr,flow/$(TOP)/cts.tcl,4_1_cts)

# 5 Routing: global route and repair, detailed route and repair, then fill, checks and
# extraction. The final DEF is what sign-off reads.
$(TOP_DIR)/stamps/grt: FORCE | $(TOP_DIR)/4_1_cts.odb
	$(call stamp,$@,$(TOP_DIR)/4_1_cts.odb $(TOP_FLOW_SDC) $(TOP_LAYOUT_SCRIPTS) $(FLOW_ROUTE_LIB) flow/$(TOP)/route.tcl $(PNR_HOOKS),$(TOP_CORNER_SETTINGS))

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/stamps/grt
	$(call top_pnr,flow/$(TOP)/route.tcl,5_1_grt,FLOW_STEP=global)

$(TOP_DIR)/stamps/route: FORCE | $(TOP_DIR)/5_1_grt.odb
	$(call stamp,$@,$(TOP_DIR)/5_1_grt.odb $(TOP_FLOW_SDC) $(TOP_LAYOUT_SCRIPTS) $(FLOW_ROUTE_LIB) flow/$(TOP)/route.tcl $(PNR_HOOKS),$(TOP_CORNER_SETTINGS))

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/stamps/route
	$(call top_pnr,flow/$(TOP)/route.tcl,5_2_route,FLOW_STEP=detail)

$(TOP_DIR)/stamps/final: FORCE | $(TOP_DIR)/5_2_route.odb
	$(call stamp,$@,$(TOP_DIR)/5_2_route.odb $(TOP_FLOW_SDC) $(TOP_LAYOUT_SCRIPTS) $(FLOW_ROUTE_LIB) flow/$(TOP)/route.tcl $(PNR_HOOKS),$(TOP_CORNER_SETTINGS))

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/stamps/final
	$(call top_pnr,flow/$(TOP)/route.tcl,6_final,FLOW_STEP=final)

# 6 GDS: the final DEF with the kit's cell layouts and the partition's own GDS. The register
# files and the PLL have no layout here and stay empty, as black boxes.
TOP_GDS_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(TOP_MACRO_LEFS)

$(TOP_DIR)/stamps/gds: FORCE | $(TOP_DIR)/6_final.odb $(PORT_DIR)/$(PORT).gds
	$(call stamp,$@,$(TOP_DIR)/6_final.def $(PORT_DIR)/$(PORT).gds $(GDS_SCRIPT) $(KIT_LAYERS) $(KIT_CELL_GDS),$(TOP_GDS_LEFS))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/stamps/gds | $(PORT_DIR)/$(PORT).gds
	$(PYTHON_KLAYOUT) $(GDS_SCRIPT) --def $(TOP_DIR)/6_final.def --layers $(KIT_LAYERS) \
	  --lef $(TOP_GDS_LEFS) --gds $(KIT_CELL_GDS) $(PORT_DIR)/$(PORT).gds \
	  --allow-empty 'fakeram.*|fakeregfile.*|core_pll' --out $@ > $(TOP_DIR)/logs/6_final_gds.log 2>&1 \
	  || { cat $(TOP_DIR)/logs/6_final_gds.log; exit 1; }

# Hand-off views of the top, as the partition's: the LEF abstract with the L outline, and
# timing views at SS, TT and FF, each from a session of its own and the functional SDC alone
TOP_VIEWS := $(TOP_DIR)/$(TOP).lef $(foreach corner,ss tt ff,$(TOP_DIR)/$(TOP)_$(corner).lib)

$(TOP_DIR)/stamps/views: FORCE | $(TOP_DIR)/6_final.odb
	$(call stamp,$@,$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_SDC) $(TOP_LAYOUT_SCRIPTS) flow/$(TOP)/abstract.tcl,$(TOP_CORNER_SETTINGS))

$(TOP_DIR)/$(TOP).lef: $(TOP_DIR)/stamps/views
	$(call top_pnr,flow/$(TOP)/abstract.tcl,views_lef,FLOW_VIEW=lef)

$(TOP_DIR)/$(TOP)_%.lib: $(TOP_DIR)/stamps/views
	$(call top_pnr,flow/$(TOP)/abstract.tcl,views_$*,FLOW_VIEW=$* FLOW_SDC=$(TOP_SDC))

# Layout picture of the routed top from the final DEF
$(TOP_DIR)/stamps/picture: FORCE | $(TOP_DIR)/6_final.odb
	$(call stamp,$@,$(TOP_DIR)/6_final.def $(PICTURE_SCRIPT),$(TOP_GDS_LEFS))

runs/$(TOP).png: $(TOP_DIR)/stamps/picture
	mkdir -p $(dir $@)
	PICTURE_DEF=$(TOP_DIR)/6_final.def PICTURE_OUT=$@ KIT_MACRO_LEFS='$(KIT_MACRO_LEFS) $(TOP_MACRO_LEFS)' \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit $(PICTURE_SCRIPT) > $(TOP_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }

# Sign-off of the routed top, in full, once the partition's views and GDS are in place. Its
# reports go to $(BUILD)/signoff/$(TOP).
.PHONY: place-top cts-top route-top gds-top abstract-top picture-top signoff-top
place-top: $(TOP_DIR)/3_2_place.odb
cts-top: $(TOP_DIR)/4_1_cts.odb
route-top: $(TOP_DIR)/6_final.odb
gds-top: $(TOP_DIR)/6_final.gds
abstract-top: $(TOP_VIEWS)
picture-top: runs/$(TOP).png
signoff-top: $(TOP_DIR)/6_final.gds $(PORT_VIEWS) $(PORT_DIR)/$(PORT).gds
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(TOP_DIR)/logs/signoff.log

# The project checks read the top's final layout.
CHECK_TOP_NETLIST := $(TOP_DIR)/6_final.v
CHECK_TOP_DEF := $(TOP_DIR)/6_final.def
CHECK_TOP_SPEF := $(TOP_DIR)/6_final.spef
