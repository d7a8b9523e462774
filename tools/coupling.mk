# Crosstalk estimate of laypnr (set_signoff_aim -coupling 2), included by the Makefile
#
# It reads the final routed databases of a build folder, which may be another release's:
#   make coupling-estimate THREADS=4 COUPLING_DIR=/path/to/build
# The partition is taken from COUPLING_DIR/tso_port and the top from COUPLING_TOP_DIR, by
# default COUPLING_DIR/tso_top, the top that ships. An ECO's top is read with
# COUPLING_TOP_DIR=COUPLING_DIR/eco2. The folder is only read. The table goes to
# COUPLING_OUT/coupling.rpt.

COUPLING_DIR ?= $(BUILD)
COUPLING_PORT_DIR ?= $(COUPLING_DIR)/$(PORT)
COUPLING_TOP_DIR ?= $(COUPLING_DIR)/$(TOP)
COUPLING_OUT ?= $(BUILD)/coupling/$(notdir $(abspath $(COUPLING_DIR)))
COUPLING_MODES := func shift
COUPLING_SCRIPT := tools/coupling_estimate.tcl

# The top times its partitions by the partition's own timing views from the same folder,
# as black boxes.
COUPLING_TOP_KIT = KIT_SLOW_LIBS='$(filter-out $(PORT_DIR)/%,$(TOP_SLOW_LIBS)) $(COUPLING_PORT_DIR)/$(PORT)_ss.lib' \
  KIT_FAST_LIBS='$(filter-out $(PORT_DIR)/%,$(TOP_FAST_LIBS)) $(COUPLING_PORT_DIR)/$(PORT)_ff.lib' \
  FLOW_PARTITION_CLOCKS=$(COUPLING_PORT_DIR)/reports/6_final.clock.rpt

# $(call coupling_run,LEVEL,MODE,FOLDER,OUT,VARIABLES): one session on FOLDER/6_final.odb and its
# SPEF, at both corners, with the rows in OUT/LEVEL_MODE.rows
coupling_run = FLOW_BLOCK=$(1) FLOW_RESULTS=$(4) FLOW_STAGE=coupling_$(1)_$(2) FLOW_SDC=constraints/$(1).$(2).sdc \
  COUPLING_MODE=$(2) COUPLING_ODB=$(3)/6_final.odb COUPLING_SPEF=$(3)/6_final.spef \
  COUPLING_ROWS=$(4)/$(1)_$(2).rows COUPLING_REPORT=$(4)/$(1)_$(2).rpt $(5) \
  $(PNR_RUN) $(COUPLING_SCRIPT) > $(4)/$(1)_$(2).log 2>&1

# Log lines of a failed session
coupling_failure = { grep -h '^FAIL' $(COUPLING_OUT)/$(1).log || tail -20 $(COUPLING_OUT)/$(1).log; exit 1; }

.PHONY: coupling-estimate coupling-estimate-bad
coupling-estimate:
	@rm -rf $(COUPLING_OUT) && mkdir -p $(COUPLING_OUT)
	@for mode in $(COUPLING_MODES); do \
	  $(call coupling_run,$(PORT),$$mode,$(COUPLING_PORT_DIR),$(COUPLING_OUT),) \
	    || $(call coupling_failure,$(PORT)_$$mode); \
	  $(call coupling_run,$(TOP),$$mode,$(COUPLING_TOP_DIR),$(COUPLING_OUT),$(COUPLING_TOP_KIT)) \
	    || $(call coupling_failure,$(TOP)_$$mode); \
	done
	@{ echo "Worst slack (ps) by laypnr on the final routed databases of $(COUPLING_PORT_DIR) and $(COUPLING_TOP_DIR)."; \
	  echo "plain: the flow's timing. aim1: set_signoff_aim -coupling 1 at the share of aim2."; \
	  echo "aim2: set_signoff_aim -coupling 2, the layout tool's crosstalk estimate. None is a sign-off figure."; \
	  echo; \
	  printf '%-9s %-6s %-6s %11s %11s %11s %11s %11s %11s\n' level mode corner \
	    setup_plain setup_aim1 setup_aim2 hold_plain hold_aim1 hold_aim2; \
	  for level in $(PORT) $(TOP); do for mode in $(COUPLING_MODES); do cat $(COUPLING_OUT)/$${level}_$$mode.rows; done; done; \
	} > $(COUPLING_OUT)/coupling.rpt.new
	@mv $(COUPLING_OUT)/coupling.rpt.new $(COUPLING_OUT)/coupling.rpt
	@cat $(COUPLING_OUT)/coupling.rpt

# A missing database, and a SPEF that does not fit the database, must each stop the
# session with its reason and leave no rows.
coupling-estimate-bad:
	@rm -rf $(COUPLING_OUT)/bad && mkdir -p $(COUPLING_OUT)/bad/missing $(COUPLING_OUT)/bad/misfit
	@if $(call coupling_run,$(PORT),func,$(COUPLING_OUT)/bad/missing,$(COUPLING_OUT)/bad/missing,\
	    COUPLING_SPEF=$(COUPLING_PORT_DIR)/6_final.spef); then \
	  echo "the estimate ran without a database"; exit 1; fi
	@grep -q "^FAIL coupling_estimate $(PORT) func: missing $(COUPLING_OUT)/bad/missing/6_final.odb" \
	  $(COUPLING_OUT)/bad/missing/$(PORT)_func.log || { tail -5 $(COUPLING_OUT)/bad/missing/$(PORT)_func.log; exit 1; }
	@if $(call coupling_run,$(PORT),func,$(COUPLING_PORT_DIR),$(COUPLING_OUT)/bad/misfit,\
	    COUPLING_SPEF=$(COUPLING_TOP_DIR)/6_final.spef); then \
	  echo "the estimate ran on another level's SPEF"; exit 1; fi
	@grep -q "^FAIL coupling_estimate $(PORT) func: .*the SPEF does not fit the database" \
	  $(COUPLING_OUT)/bad/misfit/$(PORT)_func.log || { tail -5 $(COUPLING_OUT)/bad/misfit/$(PORT)_func.log; exit 1; }
	@test -z "$$(find $(COUPLING_OUT)/bad -name '*.rows')" || { echo "rows were written for a bad input"; exit 1; }
	@echo "the estimate refused the missing database and the other level's SPEF"

# Project check on the estimate
# The estimate runs on this build's final databases, the top from CHECK_TOP_DIR as the other
# checks read it, and tools/check_coupling.py holds its setup at SS and hold at SS and FF, both
# modes, to 0 ps. It also fails on a missing report or row, a session without its end line,
# a FAIL or crash in a session's log, and a session where the tool did not confirm the aim.
# The estimate's own output goes to coupling_estimate.log, and the table to coupling.rpt.
COUPLING_CHECK := $(PYTHON) tools/check_coupling.py
COUPLING_LEVELS = --level $(PORT)=$(PORT_DIR) --level $(TOP)=$(CHECK_TOP_DIR)

.PHONY: check-coupling check-coupling-bad
check-coupling:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(MAKE) --no-print-directory coupling-estimate COUPLING_DIR=$(BUILD) COUPLING_PORT_DIR=$(PORT_DIR) \
	  COUPLING_TOP_DIR=$(CHECK_TOP_DIR) COUPLING_OUT=$(CHECKS_DIR)/coupling > $(CHECKS_DIR)/coupling_estimate.log 2>&1 \
	  || status=$$?; \
	$(COUPLING_CHECK) --out $(CHECKS_DIR)/coupling $(COUPLING_LEVELS) --modes $(COUPLING_MODES) \
	  --report $(CHECKS_DIR)/coupling.rpt || status=1; \
	if [ $$status -ne 0 ] && ! grep -qs '^check-coupling: FAIL' $(CHECKS_DIR)/coupling.rpt; then \
	  echo "FAIL coupling: the estimate ended with status $$status, see $(CHECKS_DIR)/coupling_estimate.log"; fi; \
	exit $$status

# A good set of sessions must pass, and each fault of COUPLING_CASES/faults.tsv, planted in a
# copy of it, must fail with its reason. A line of that table gives the fault's name, the file
# it changes, a sed script (or "remove", which removes the file) and the text that the check
# must print, separated by tabs.
COUPLING_CASES := tools/cases/coupling
COUPLING_CASE_LEVELS := --level $(PORT)=build/$(PORT) --level $(TOP)=build/$(TOP)

check-coupling-bad:
	@rm -rf $(CHECKS_DIR)/coupling_bad && mkdir -p $(CHECKS_DIR)/coupling_bad
	@$(COUPLING_CHECK) --out $(COUPLING_CASES)/good $(COUPLING_CASE_LEVELS) > $(CHECKS_DIR)/coupling_bad/good.log 2>&1 \
	  || { cat $(CHECKS_DIR)/coupling_bad/good.log; echo "FAIL check_coupling.py refused the good sessions"; exit 1; }
	@missed=0; count=0; \
	while IFS=$$'\t' read -r name file script expected; do \
	  folder=$(CHECKS_DIR)/coupling_bad/$$name; count=$$((count + 1)); \
	  cp -r $(COUPLING_CASES)/good $$folder; \
	  if [ "$$script" = remove ]; then rm $$folder/$$file; else sed -i -e "$$script" $$folder/$$file; fi; \
	  if cmp -s $(COUPLING_CASES)/good/$$file $$folder/$$file; then \
	    echo "FAIL $$name: the fault left $$file as it was"; missed=1; \
	  elif $(COUPLING_CHECK) --out $$folder $(COUPLING_CASE_LEVELS) > $$folder.log 2>&1; then \
	    cat $$folder.log; echo "FAIL $$name: check_coupling.py passed it"; missed=1; \
	  elif ! grep -qF -- "$$expected" $$folder.log; then \
	    cat $$folder.log; echo "FAIL $$name: missed: $$expected"; missed=1; \
	  else \
	    echo "refused $$name: $$(grep -F -- "$$expected" $$folder.log | head -1)"; \
	  fi; \
	done < <(grep -v '^#' $(COUPLING_CASES)/faults.tsv); \
	test $$count -gt 0 || { echo "FAIL no faults read from $(COUPLING_CASES)/faults.tsv"; exit 1; }; \
	test $$missed -eq 0
	@echo "check_coupling.py passed the good sessions and refused each planted fault as expected"
