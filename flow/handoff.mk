# Hand-off to chip integration: each level's views in $(BUILD)/handoff/LEVEL/, and
# MANIFEST.txt with every file's size and sum. The GDS and DEF are the files that the level's
# sign-off judged, and the other views are written from the same final routed database.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_PORT := $(HANDOFF_DIR)/$(PORT)
HANDOFF_TOP := $(HANDOFF_DIR)/$(TOP)
# The top that ships, and the name of its sign-off run
HANDOFF_TOP_DIR := $(TOP_DIR)
HANDOFF_TOP_RUN := $(TOP)
# Sign-off reports of the same layouts, from make signoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_SIGNOFF_CORNERS := SS TT FF

handoff_copy = @mkdir -p $(@D) && cp $< $@ && echo "handoff: $@"

# Judged files
# $(call handoff_judged,FILE) copies FILE, as the sign-off report (the first prerequisite)
# records it, only while its sum is still the recorded one. The build's GDS and DEF are never
# prerequisites here, so that no stamp can stream the GDS again between sign-off and hand-off.
handoff_judged = $(PYTHON) scripts/handoff_sums.py copy --report $< --recorded $(1) --out $@

$(HANDOFF_SIGNOFF)/%/report.json:
	@echo "$@ is missing: the hand-off takes the files that make signoff judged, so make signoff runs first"; exit 1

# Constraints
# Each mode of the level's sign-off configuration, as MODE=FILE,FILE. The hand-off takes
# the committed files, and the constraints as the timer writes them out at each corner
# (LEVEL_CORNER.MODE.sdc), which need no helper of the sign-off installation.
comma := ,
handoff_modes = $(shell $(PYTHON) -c 'import sys, tomllib; \
  load = lambda path: (lambda data: data if "mode" in data else load(data["include"]))(tomllib.load(open(path, "rb"))); \
  print(" ".join(mode["name"] + "=" + ",".join(mode["sdc"]) for mode in load(sys.argv[1])["mode"]))' \
  signoff/$(1).toml)
handoff_mode_files = $(foreach mode,$(1),$(subst $(comma), ,$(lastword $(subst =, ,$(mode)))))
handoff_mode_sdc = $(subst $(comma), ,$(patsubst $(2)=%,%,$(filter $(2)=%,$(1))))
handoff_written_sdc = $(foreach mode,$(2),$(foreach corner,$(HANDOFF_CORNERS),\
  $(1)_$(corner).$(firstword $(subst =, ,$(mode))).sdc))
HANDOFF_PORT_MODES := $(call handoff_modes,$(PORT))
HANDOFF_TOP_MODES := $(call handoff_modes,$(TOP))
HANDOFF_PORT_SDC := $(call handoff_mode_files,$(HANDOFF_PORT_MODES))
HANDOFF_TOP_SDC := $(call handoff_mode_files,$(HANDOFF_TOP_MODES))

# $(call handoff_sdc,MODES,HANDOFF,PNR) writes the target LEVEL_CORNER.MODE.sdc.
define handoff_sdc
	@mkdir -p $(2)
	$(call $(3),flow/handoff.tcl,handoff_$*,HANDOFF_DIR=$(2) HANDOFF_VIEW=$* \
	  HANDOFF_SDC='$(call handoff_mode_sdc,$(1),$(word 2,$(subst ., ,$*)))')
endef

# Parasitics
# The kit's extraction rules hold one process corner, so the final stage's SPEF serves
# SS, TT and FF alike, as it does in sign-off. With a kit that has more, each corner
# needs an extraction of its own, and the hand-off stops here.
define handoff_spef
	@test "$$(grep -c '^DensityModel' $(KIT_RC_RULES))" -eq 1 \
	  || { echo "$(KIT_RC_RULES) holds more than one extraction corner"; exit 1; }
	@mkdir -p $(@D) && cp $(1) $@ && echo "handoff: $@"
endef

# Netlists
# $(call handoff_netlists,DIR,HANDOFF,PNR) writes both netlists of the level in DIR from its
# final database, and holds the logical one to the final stage's, which sign-off read.
define handoff_netlists
	@mkdir -p $(2)
	$(call $(3),flow/handoff.tcl,handoff_netlists,HANDOFF_DIR=$(2) HANDOFF_VIEW=netlists)
	@cmp -s $(2)/$(notdir $(2)).v $(1)/6_final.v \
	  || { echo "$(2)/$(notdir $(2)).v differs from $(1)/6_final.v"; exit 1; }
endef

# Views against sign-off
# Each level's worst port of each interface, at each corner: the setup and hold arcs of
# its inputs, the clock to output of its outputs, and at the partition one reported input
# path. The top's sign-off lists its 20 worst setup paths at SS, and in release 1.2 none of
# them starts at a fabric input (in 1.1 cpl_valid's did), so its completion inputs are
# compared by their slack alone.
HANDOFF_TYPICAL_ONLY := 'fakeram*' 'fakeregfile*'
HANDOFF_PORT_ARCS := path:tx_ready setup:tx_ready hold:tx_ready setup:desc_* hold:desc_* setup:lane_* hold:lane_* \
  setup:rpt_ready late_output:tx_* early_output:tx_* late_output:rpt_* early_output:rpt_* late_output:rdreq_* \
  early_output:rdreq_* late_output:lane_credit
HANDOFF_TOP_ARCS := setup:cpl_* hold:cpl_* setup:desc_* hold:desc_* setup:rpt_ready \
  late_output:rdreq_* early_output:rdreq_* late_output:rpt_* early_output:rpt_* late_output:desc_ready

handoff_views = $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib)
handoff_signoff_files = $(HANDOFF_SIGNOFF)/$(1)/report.json $(foreach corner,$(HANDOFF_SIGNOFF_CORNERS),\
  $(addprefix $(HANDOFF_SIGNOFF)/$(1)/timing/func/$(corner)/,sta.tsv setup.rpt hold.rpt))

# $(call handoff_liberty_check,LEVEL,DIR,HANDOFF,ARCS[,RUN]): RUN names the sign-off run, by default the level
define handoff_liberty_check
	$(PYTHON) scripts/liberty_check.py --level $(1) --layout $(2)/6_final.def --signoff $(HANDOFF_SIGNOFF)/$(or $(5),$(1)) \
	  --liberty $(join $(addsuffix =,$(HANDOFF_CORNERS)),$(call handoff_views,$(3),$(1))) --arc $(4) \
	  --typical-only $(HANDOFF_TYPICAL_ONLY) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@tail -1 $@
endef

# Manifest
# Every file of the folder must be one that the hand-off makes, so that nothing stale is
# listed beside it.
define handoff_manifest
	@cd $(@D) && for file in $(sort $(notdir $^)); do \
	  printf '%-28s %12s  %s\n' "$$file" "$$(stat -c %s $$file)" "$$(sha256sum $$file | cut -d' ' -f1)"; \
	done > $(notdir $@).new
	@extra=$$(cd $(@D) && ls | grep -vxF -f <(printf '%s\n' $(notdir $^) $(notdir $@) $(notdir $@).new) || true); \
	  if [ -n "$$extra" ]; then echo "$(@D) holds files that the hand-off does not make: $$extra"; rm $@.new; exit 1; fi
	mv $@.new $@
	@cat $@
endef

# Partition
HANDOFF_PORT_FILES := $(addprefix $(HANDOFF_PORT)/,$(PORT).gds $(PORT).def $(PORT).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(PORT)_$(corner).lib) $(PORT).v $(PORT).phys.v $(PORT).spef \
  $(notdir $(HANDOFF_PORT_SDC)) $(call handoff_written_sdc,$(PORT),$(HANDOFF_PORT_MODES)) liberty_check.rpt)

$(HANDOFF_PORT)/$(PORT).gds: $(HANDOFF_SIGNOFF)/$(PORT)/report.json
	$(call handoff_judged,$(PORT_DIR)/6_final.gds)

$(HANDOFF_PORT)/$(PORT).def: $(HANDOFF_SIGNOFF)/$(PORT)/report.json
	$(call handoff_judged,$(PORT_DIR)/6_final.def)

$(HANDOFF_PORT)/$(PORT).lef: $(PORT_DIR)/$(PORT).lef
	$(handoff_copy)

$(HANDOFF_PORT)/$(PORT)_%.lib: $(PORT_DIR)/$(PORT)_%.lib
	$(handoff_copy)

$(HANDOFF_PORT)/$(PORT).spef: $(PORT_DIR)/6_final.odb $(KIT_RC_RULES)
	$(call handoff_spef,$(PORT_DIR)/6_final.spef)

$(addprefix $(HANDOFF_PORT)/,$(notdir $(HANDOFF_PORT_SDC))): $(HANDOFF_PORT)/%: constraints/%
	$(handoff_copy)

$(PORT_DIR)/stamps/handoff_sdc: FORCE | $(PORT_DIR)/6_final.odb
	$(call stamp,$@,$(PORT_DIR)/6_final.odb $(PORT_DIR)/6_final.spef $(HANDOFF_PORT_SDC) $(FLOW_LIB) $(PNR_HOOKS) $(PORT_SETUP) flow/handoff.tcl,\
	  $(PNR_CORNER_SETTINGS))

$(HANDOFF_PORT)/$(PORT)_%.sdc: $(PORT_DIR)/stamps/handoff_sdc
	$(call handoff_sdc,$(HANDOFF_PORT_MODES),$(HANDOFF_PORT),pnr)

$(PORT_DIR)/stamps/handoff_netlists: FORCE | $(PORT_DIR)/6_final.odb
	$(call stamp,$@,$(PORT_DIR)/6_final.odb $(FLOW_LIB) $(PNR_HOOKS) $(PORT_SETUP) flow/handoff.tcl,$(PNR_SETTINGS))

$(HANDOFF_PORT)/$(PORT).v $(HANDOFF_PORT)/$(PORT).phys.v &: $(PORT_DIR)/stamps/handoff_netlists
	$(call handoff_netlists,$(PORT_DIR),$(HANDOFF_PORT),pnr)

$(PORT_DIR)/stamps/handoff_liberty_check: FORCE | $(PORT_DIR)/6_final.odb $(call handoff_views,$(HANDOFF_PORT),$(PORT))
	$(call stamp,$@,scripts/liberty_check.py $(PORT_DIR)/6_final.def $(call handoff_views,$(HANDOFF_PORT),$(PORT)) \
	  $(call handoff_signoff_files,$(PORT)),$(HANDOFF_PORT_ARCS) $(subst ',,$(HANDOFF_TYPICAL_ONLY)))

$(HANDOFF_PORT)/liberty_check.rpt: $(PORT_DIR)/stamps/handoff_liberty_check
	$(call handoff_liberty_check,$(PORT),$(PORT_DIR),$(HANDOFF_PORT),$(HANDOFF_PORT_ARCS))

$(HANDOFF_PORT)/MANIFEST.txt: $(HANDOFF_PORT_FILES)
	@test -n "$(HANDOFF_PORT_MODES)" || { echo "signoff/$(PORT).toml gives no modes"; exit 1; }
	$(handoff_manifest)

# Top, with the PLL's views as written
HANDOFF_PLL_VIEWS := views/core_pll.lef $(foreach corner,$(HANDOFF_CORNERS),views/core_pll_$(corner).lib)
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,$(TOP).gds $(TOP).def $(TOP).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib) $(TOP).v $(TOP).phys.v $(TOP).spef \
  $(notdir $(HANDOFF_TOP_SDC)) $(call handoff_written_sdc,$(TOP),$(HANDOFF_TOP_MODES)) $(notdir $(HANDOFF_PLL_VIEWS)) \
  liberty_check.rpt)

$(HANDOFF_TOP)/$(TOP).gds: $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/report.json
	$(call handoff_judged,$(HANDOFF_TOP_DIR)/6_final.gds)

$(HANDOFF_TOP)/$(TOP).def: $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/report.json
	$(call handoff_judged,$(HANDOFF_TOP_DIR)/6_final.def)

$(HANDOFF_TOP)/$(TOP).lef: $(HANDOFF_TOP_DIR)/$(TOP).lef
	$(handoff_copy)

$(HANDOFF_TOP)/$(TOP)_%.lib: $(HANDOFF_TOP_DIR)/$(TOP)_%.lib
	$(handoff_copy)

$(HANDOFF_TOP)/$(TOP).spef: $(HANDOFF_TOP_DIR)/6_final.odb $(KIT_RC_RULES)
	$(call handoff_spef,$(HANDOFF_TOP_DIR)/6_final.spef)

$(addprefix $(HANDOFF_TOP)/,$(notdir $(HANDOFF_TOP_SDC))): $(HANDOFF_TOP)/%: constraints/%
	$(handoff_copy)

$(addprefix $(HANDOFF_TOP)/,$(notdir $(HANDOFF_PLL_VIEWS))): $(HANDOFF_TOP)/%: views/%
	$(handoff_copy)

$(HANDOFF_TOP_DIR)/stamps/handoff_sdc: FORCE | $(HANDOFF_TOP_DIR)/6_final.odb
	$(call stamp,$@,$(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP_DIR)/6_final.spef $(HANDOFF_TOP_SDC) $(TOP_LAYOUT_SCRIPTS) flow/handoff.tcl,\
	  $(TOP_CORNER_SETTINGS))

$(HANDOFF_TOP)/$(TOP)_%.sdc: $(HANDOFF_TOP_DIR)/stamps/handoff_sdc
	$(call handoff_sdc,$(HANDOFF_TOP_MODES),$(HANDOFF_TOP),top_pnr)

$(HANDOFF_TOP_DIR)/stamps/handoff_netlists: FORCE | $(HANDOFF_TOP_DIR)/6_final.odb
	$(call stamp,$@,$(HANDOFF_TOP_DIR)/6_final.odb $(FLOW_LIB) $(PNR_HOOKS) $(TOP_SETUP) $(TOP_MACRO_LEFS) flow/handoff.tcl,$(PNR_SETTINGS))

$(HANDOFF_TOP)/$(TOP).v $(HANDOFF_TOP)/$(TOP).phys.v &: $(HANDOFF_TOP_DIR)/stamps/handoff_netlists
	$(call handoff_netlists,$(HANDOFF_TOP_DIR),$(HANDOFF_TOP),top_pnr)

$(HANDOFF_TOP_DIR)/stamps/handoff_liberty_check: FORCE | $(HANDOFF_TOP_DIR)/6_final.odb $(call handoff_views,$(HANDOFF_TOP),$(TOP))
	$(call stamp,$@,scripts/liberty_check.py $(HANDOFF_TOP_DIR)/6_final.def $(call handoff_views,$(HANDOFF_TOP),$(TOP)) \
	  $(call handoff_signoff_files,$(HANDOFF_TOP_RUN)),$(HANDOFF_TOP_ARCS) $(subst ',,$(HANDOFF_TYPICAL_ONLY)))

$(HANDOFF_TOP)/liberty_check.rpt: $(HANDOFF_TOP_DIR)/stamps/handoff_liberty_check
	$(call handoff_liberty_check,$(TOP),$(HANDOFF_TOP_DIR),$(HANDOFF_TOP),$(HANDOFF_TOP_ARCS),$(HANDOFF_TOP_RUN))

$(HANDOFF_TOP)/MANIFEST.txt: $(HANDOFF_TOP_FILES)
	@test -n "$(HANDOFF_TOP_MODES)" || { echo "signoff/$(TOP).toml gives no modes"; exit 1; }
	$(handoff_manifest)

# Sums against sign-off
# Each level's GDS and DEF must be the files that its own sign-off judged, and the partition's
# GDS, LEF and Liberty those that the top's sign-off took. Sign-off writes its own netlist
# from the judged DEF and extracts its own parasitics, so it records no sum of the netlists
# or the SPEF. The check needs the hand-off, so make handoff runs it and make checks does not.
HANDOFF_SUMS = $(PYTHON) scripts/handoff_sums.py check
HANDOFF_SUMS_CASES := tests/cases/handoff_sums_bad

.PHONY: check-handoff-sums check-handoff-sums-bad
check-handoff-sums: $(HANDOFF_PORT)/MANIFEST.txt $(HANDOFF_TOP)/MANIFEST.txt
	$(HANDOFF_SUMS) --manifest $(HANDOFF_PORT)/MANIFEST.txt \
	  --judged $(HANDOFF_SIGNOFF)/$(PORT)/report.json $(PORT).gds=$(PORT_DIR)/6_final.gds $(PORT).def=$(PORT_DIR)/6_final.def \
	  --judged $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/report.json $(PORT).gds=$(PORT_DIR)/$(PORT).gds \
	  $(foreach view,$(PORT).lef $(foreach corner,$(HANDOFF_CORNERS),$(PORT)_$(corner).lib),$(view)=$(PORT_DIR)/$(view)) \
	  | tee $(HANDOFF_DIR)/sums_$(PORT).rpt
	$(HANDOFF_SUMS) --manifest $(HANDOFF_TOP)/MANIFEST.txt --judged $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/report.json \
	  $(TOP).gds=$(HANDOFF_TOP_DIR)/6_final.gds $(TOP).def=$(HANDOFF_TOP_DIR)/6_final.def | tee $(HANDOFF_DIR)/sums_$(TOP).rpt

# The judged case must pass, and the one whose GDS was streamed again after sign-off must
# fail on it.
check-handoff-sums-bad:
	@mkdir -p $(CHECKS_DIR)/handoff_sums
	$(HANDOFF_SUMS) --manifest $(HANDOFF_SUMS_CASES)/judged/MANIFEST.txt --judged $(HANDOFF_SUMS_CASES)/report.json \
	  tso_top.gds=build/tso_top/6_final.gds tso_top.def=build/tso_top/6_final.def > $(CHECKS_DIR)/handoff_sums/judged.rpt \
	  || { cat $(CHECKS_DIR)/handoff_sums/judged.rpt; exit 1; }
	$(call expect_failure,$(HANDOFF_SUMS) --manifest $(HANDOFF_SUMS_CASES)/restreamed/MANIFEST.txt \
	  --judged $(HANDOFF_SUMS_CASES)/report.json tso_top.gds=build/tso_top/6_final.gds tso_top.def=build/tso_top/6_final.def,\
	  $(CHECKS_DIR)/handoff_sums/restreamed.rpt,$(HANDOFF_SUMS_CASES)/expected.txt)
	@echo "handoff_sums passed the judged files and refused the GDS streamed again"

.PHONY: handoff handoff-port handoff-top
handoff: check-handoff-sums
handoff-port: $(HANDOFF_PORT)/MANIFEST.txt
handoff-top: $(HANDOFF_TOP)/MANIFEST.txt
