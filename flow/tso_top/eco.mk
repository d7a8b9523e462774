# tso_top ECO on release 1.2's routed top
#
# The frozen top (release 1.2) stays as rtl/ and the stages above build it. A change made as
# an ECO is a set of patches under eco/, applied to a copy of the sources in $(ECO_DIR)/src,
# and a layout script that edits the frozen top's routed database. Its results sit in
# $(ECO_DIR), and its sign-off configuration is $(ECO_SIGNOFF). eco/ holds no patch now, so
# the steps up to the comparison run on an unchanged copy and the cones step stops.

ECO := eco2
ECO_DIR := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests designs
ECO_DESIGN := $(ECO_DIR)/$(TOP).json
ECO_START := $(TOP_DIR)/6_final
ECO_SIGNOFF := signoff/$(TOP)-$(ECO).toml

# Patched sources
# The copy is made anew whenever a patch or a copied file changes. Its design file names the
# copied RTL and bench from the project's root, as sign-off reads it.
$(ECO_DIR)/stamps/source: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort) scripts/eco_design.py,)

$(ECO_DESIGN): $(ECO_DIR)/stamps/source
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@echo "$(words $(ECO_PATCHES)) patches from eco/ applied to $(ECO_SRC)"
	$(PYTHON) scripts/eco_design.py --design $(ECO_SRC)/designs/$(TOP).json --root $(ECO_SRC) --out $@

ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# 1 Synthesis of the patched RTL, with the frozen top's script and settings
$(ECO_DIR)/stamps/synth: FORCE | $(ECO_DESIGN) $(PORT_DIR)/$(PORT)_ss.lib $(PORT_DIR)/$(PORT).lef
	$(call stamp,$@,$(ECO_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(PORT_DIR)/$(PORT)_ss.lib views/core_pll_ss.lib,\
	  $(TOP_SLOW_LIBS) $(KIT_DONT_USE) $(TOP_CLOCK_GATES) $(THREADS))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/synth
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	rm -rf $(ECO_DIR)/1_synth.stages
	SYNTH_TOP=$(TOP) SYNTH_FILES='$(ECO_RTL)' SYNTH_INCLUDE=$(ECO_SRC)/$(TOP_INCLUDE) \
	SYNTH_LIBS='$(TOP_SLOW_LIBS)' SYNTH_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(TOP_MACRO_LEFS)' \
	SYNTH_DONT_USE='$(KIT_DONT_USE)' SYNTH_CLOCK_GATE_CELLS='$(TOP_CLOCK_GATES)' \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_OUT=$@ SYNTH_STAGES=$(ECO_DIR)/1_synth.stages SYNTH_REPORTS=$(ECO_DIR)/reports \
	  $(SYNTH_RUN) > $(ECO_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1; }

# 2 Changed registers, proved by pairing the two syntheses register by register, and the
# cones to copy into the routed top
ECO_CHANGED := $(ECO_DIR)/changed.txt
ECO_CONES := $(ECO_DIR)/cones.tcl

$(ECO_DIR)/stamps/compare: FORCE | $(ECO_DIR)/1_synth.v $(TOP_DIR)/1_synth.v
	$(call stamp,$@,$(TOP_DIR)/1_synth.v $(ECO_DIR)/1_synth.v tools/eco_compare.sh,$(TOP_SLOW_LIBS) $(THREADS))

$(ECO_CHANGED): $(ECO_DIR)/stamps/compare
	EQUIV_TOP=$(TOP) EQUIV_LIBS='$(TOP_SLOW_LIBS)' EQUIV_CLOCKS='fabric_clk ref_clk test_clk' \
	  $(ECO_COMPARE_RUN) $(ECO_DIR)/compare $(TOP_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $@ > $(ECO_DIR)/logs/compare.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/compare.log; exit 1; }
	@grep '^changed:' $(ECO_DIR)/logs/compare.log

# With no changed register there is no cone to copy: the ECO stops here, before it waits for
# the frozen top's routed database.
.PHONY: eco-changed-registers
eco-changed-registers: $(ECO_CHANGED)
	@test -s $< || { echo "no register changed between $(TOP_DIR)/1_synth.v and $(ECO_DIR)/1_synth.v:" \
	  "there is no cone to copy, so the ECO stops before its layout steps"; exit 1; }

$(ECO_DIR)/stamps/cones: FORCE | eco-changed-registers $(TOP_DIR)/6_final.odb
	$(call stamp,$@,$(TOP_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(ECO_CHANGED) $(TOP_DIR)/6_final.v scripts/eco_cones.py,$(TOP_SLOW_LIBS))

$(ECO_CONES): $(ECO_DIR)/stamps/cones
	$(PYTHON) scripts/eco_cones.py --old $(TOP_DIR)/1_synth.v --new $(ECO_DIR)/1_synth.v \
	  --routed $(TOP_DIR)/6_final.v --changed $(ECO_CHANGED) --libs $(TOP_SLOW_LIBS) \
	  --macros fakeregfile_128x64 core_pll $(PORT) --prefix $(ECO) --tcl $@ --report $(ECO_DIR)/reports/cones.rpt \
	  > $(ECO_DIR)/logs/cones.log 2>&1 || { tail -20 $(ECO_DIR)/logs/cones.log; exit 1; }

.PHONY: eco-source eco-synth eco-compare eco-cones
eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_DIR)/1_synth.v
eco-compare: $(ECO_CHANGED)
eco-cones: $(ECO_CONES)

# $(call eco_pnr,SCRIPT,STAGE,VARIABLES) runs one layout script on the ECO's results, logging into
# $(ECO_DIR)/logs.
define eco_pnr
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	FLOW_BLOCK=$(TOP) FLOW_RESULTS=$(ECO_DIR) FLOW_SDC='$(TOP_FLOW_SDC)' FLOW_STAGE=$(2) $(TOP_KIT) ECO_NAME=$(ECO) $(3) \
	  $(PNR_RUN) $(1) > $(ECO_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/$(2).log; exit 1; }
endef
ECO_LAYOUT_SCRIPTS = $(TOP_LAYOUT_SCRIPTS) $(FLOW_ROUTE_LIB) flow/$(TOP)/eco.tcl $(PNR_HOOKS)

# 3 Edit: the new cells and nets go in, the dead gates go, the new cells are placed with every
# other cell held, and the touched nets are routed again
$(ECO_DIR)/stamps/edit: FORCE | $(ECO_CONES) $(TOP_DIR)/6_final.odb
	$(call stamp,$@,$(ECO_START).odb $(ECO_START).spef $(ECO_CONES) $(TOP_FLOW_SDC) $(ECO_LAYOUT_SCRIPTS),$(TOP_CORNER_SETTINGS))

$(ECO_DIR)/5_1_edit.odb: $(ECO_DIR)/stamps/edit
	$(call eco_pnr,flow/$(TOP)/eco.tcl,5_1_edit,FLOW_STEP=edit ECO_START=$(ECO_START) ECO_CONES=$(ECO_CONES))

# 4 Repair of setup, hold and limits on extracted wires, at the flow's margins
$(ECO_DIR)/stamps/repair: FORCE | $(ECO_DIR)/5_1_edit.odb
	$(call stamp,$@,$(ECO_DIR)/5_1_edit.odb $(ECO_DIR)/5_1_edit.spef $(TOP_FLOW_SDC) $(ECO_LAYOUT_SCRIPTS),$(TOP_CORNER_SETTINGS))

$(ECO_DIR)/5_2_repair.odb: $(ECO_DIR)/stamps/repair
	$(call eco_pnr,flow/$(TOP)/eco.tcl,5_2_repair,FLOW_STEP=repair ECO_FROM=$(ECO_DIR)/5_1_edit)

# 5 Fill, the router's checks and extraction
$(ECO_DIR)/stamps/final: FORCE | $(ECO_DIR)/5_2_repair.odb
	$(call stamp,$@,$(ECO_DIR)/5_2_repair.odb $(ECO_DIR)/5_2_repair.spef $(TOP_FLOW_SDC) $(ECO_LAYOUT_SCRIPTS),$(TOP_CORNER_SETTINGS))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/final
	$(call eco_pnr,flow/$(TOP)/eco.tcl,6_final,FLOW_STEP=final ECO_FROM=$(ECO_DIR)/5_2_repair)

# 6 GDS, as the frozen top's
$(ECO_DIR)/stamps/gds: FORCE | $(ECO_DIR)/6_final.odb $(PORT_DIR)/$(PORT).gds
	$(call stamp,$@,$(ECO_DIR)/6_final.def $(PORT_DIR)/$(PORT).gds $(GDS_SCRIPT) $(KIT_LAYERS) $(KIT_CELL_GDS),$(TOP_GDS_LEFS))

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/stamps/gds | $(PORT_DIR)/$(PORT).gds
	$(PYTHON_KLAYOUT) $(GDS_SCRIPT) --def $(ECO_DIR)/6_final.def --layers $(KIT_LAYERS) \
	  --lef $(TOP_GDS_LEFS) --gds $(KIT_CELL_GDS) $(PORT_DIR)/$(PORT).gds \
	  --allow-empty 'fakeram.*|fakeregfile.*|core_pll' --out $@ > $(ECO_DIR)/logs/6_final_gds.log 2>&1 \
	  || { cat $(ECO_DIR)/logs/6_final_gds.log; exit 1; }

# Hand-off views of the ECO's top, as the frozen top's
ECO_VIEWS := $(ECO_DIR)/$(TOP).lef $(foreach corner,ss tt ff,$(ECO_DIR)/$(TOP)_$(corner).lib)

$(ECO_DIR)/stamps/views: FORCE | $(ECO_DIR)/6_final.odb
	$(call stamp,$@,$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(TOP_SDC) $(TOP_LAYOUT_SCRIPTS) flow/$(TOP)/abstract.tcl,$(TOP_CORNER_SETTINGS))

$(ECO_DIR)/$(TOP).lef: $(ECO_DIR)/stamps/views
	$(call eco_pnr,flow/$(TOP)/abstract.tcl,views_lef,FLOW_VIEW=lef)

$(ECO_DIR)/$(TOP)_%.lib: $(ECO_DIR)/stamps/views
	$(call eco_pnr,flow/$(TOP)/abstract.tcl,views_$*,FLOW_VIEW=$* FLOW_SDC=$(TOP_SDC))

.PHONY: eco-edit eco-route eco-gds eco-views
eco-edit: $(ECO_DIR)/5_1_edit.odb
eco-route: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds
eco-views: $(ECO_VIEWS)

# Sign-off of the ECO's top, in full, on the partition's views and GDS. Its reports go to
# $(BUILD)/signoff/$(TOP)-$(ECO). The configuration is looked for first, so that a missing one
# stops the run before any layout step.
.PHONY: eco-signoff-config signoff-eco
eco-signoff-config:
	@test -f $(ECO_SIGNOFF) || { echo "$(ECO_SIGNOFF) is missing: each ECO is signed off on a configuration" \
	  "of its own, with the top's limits, a [frozen] table and its targets (eco/README.rst)"; exit 1; }

signoff-eco: eco-signoff-config $(ECO_DIR)/6_final.gds $(ECO_DESIGN) $(PORT_VIEWS) $(PORT_DIR)/$(PORT).gds
	signoff run $(ECO_SIGNOFF) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(ECO_DIR)/logs/signoff.log

# Picture of the area that the ECO touched: the new cells (red) and the cells that
# ECO_PICTURE_MARKED names by prefix, such as the changed registers (blue). Both settings
# belong to one ECO, so they have no default.
ECO_PICTURE_AREA :=
ECO_PICTURE_MARKED :=

$(ECO_DIR)/stamps/picture: FORCE | $(ECO_DIR)/6_final.odb
	$(call stamp,$@,$(ECO_DIR)/6_final.def scripts/eco_picture.py scripts/lef_sizes.py,$(TOP_GDS_LEFS) $(ECO_PICTURE_AREA) $(ECO_PICTURE_MARKED))

runs/$(TOP)-$(ECO).png: $(ECO_DIR)/stamps/picture
	@test -n "$(ECO_PICTURE_AREA)" || { echo "ECO_PICTURE_AREA (x1 y1 x2 y2 in um) is not set for $(ECO)"; exit 1; }
	$(PYTHON_KLAYOUT) scripts/eco_picture.py --def $(ECO_DIR)/6_final.def --lef $(KIT_CELL_LEFS) $(TOP_MACRO_LEFS) \
	  --area $(ECO_PICTURE_AREA) --lit $(ECO)_ --marked $(ECO_PICTURE_MARKED) \
	  --out $@

.PHONY: picture-eco
picture-eco: runs/$(TOP)-$(ECO).png

# Equivalence of the ECO's final netlist with the patched RTL, with the top's settings
# (TOP_EQUIV_SETTINGS in the Makefile)
$(ECO_DIR)/stamps/equiv: FORCE | $(ECO_DIR)/6_final.odb
	$(call stamp,$@,$(ECO_DIR)/6_final.v $(ECO_RTL) tools/equiv.sh,$(TOP_SLOW_LIBS) $(subst ',,$(TOP_EQUIV_SETTINGS)) $(THREADS))

$(ECO_DIR)/eq/report.json: $(ECO_DIR)/stamps/equiv
	$(call equiv_proof,$(TOP),$(ECO_DIR),$(ECO_DIR)/6_final.v,$(ECO_RTL),$(ECO_SRC)/$(TOP_INCLUDE),$(TOP_SLOW_LIBS),$(TOP_EQUIV_SETTINGS))

.PHONY: eco-equiv
eco-equiv: $(ECO_DIR)/eq/report.json

# What the ECO moved in the top's timing views: each table of the ECO's views against the
# frozen top's, at SS, TT and FF
ECO_LIBERTY_COMPARE := $(ECO_DIR)/reports/liberty_compare.rpt

$(ECO_LIBERTY_COMPARE): $(TOP_VIEWS) $(ECO_VIEWS) scripts/liberty_compare.py
	$(PYTHON) scripts/liberty_compare.py --before $(foreach corner,ss tt ff,$(corner)=$(TOP_DIR)/$(TOP)_$(corner).lib) \
	  --after $(foreach corner,ss tt ff,$(corner)=$(ECO_DIR)/$(TOP)_$(corner).lib) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@grep -E '^(ss|tt|ff):' $@

.PHONY: eco-liberty-compare
eco-liberty-compare: $(ECO_LIBERTY_COMPARE)
