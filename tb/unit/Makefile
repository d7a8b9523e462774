# Unit tests of the partition, built with Verilator
REPO  ?= $(abspath ../..)
BUILD ?= $(REPO)/build/port-rtl/unit
JOBS  ?= 4

RTL = $(REPO)/rtl/common/tso_pkg.sv \
      $(REPO)/rtl/port/tso_port_pkg.sv \
      $(REPO)/rtl/common/tso_clock_gate.sv \
      $(REPO)/rtl/common/tso_ram_256x128.sv \
      $(REPO)/rtl/common/tso_ram_64x256.sv \
      $(REPO)/rtl/common/tso_reset_sync.sv \
      $(filter-out %/tso_port_pkg.sv,$(wildcard $(REPO)/rtl/port/tso_*.sv))

MODELS = $(REPO)/tb/models/ICGx1_ASAP7_75t_R.sv \
         $(REPO)/tb/models/fakeram7_64x256.sv \
         $(REPO)/tb/models/fakeram_256x128.sv

TESTS = port_hdr port_align port_sched port_smoke

VERILATOR_FLAGS = --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -I$(CURDIR)

.PHONY: all $(TESTS) clean

all:
	@passed=0; failed=0; \
	for test in $(TESTS); do \
	  if $(MAKE) --no-print-directory $$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(TESTS): %: $(BUILD)/%/sim
	@$(BUILD)/$@/sim > $(BUILD)/$@/run.log 2>&1; \
	grep -E "FIGURE|$@: " $(BUILD)/$@/run.log; \
	grep -q "$@: PASS" $(BUILD)/$@/run.log

$(BUILD)/%/sim: %_tb.sv port_model.svh $(RTL) $(MODELS)
	@mkdir -p $(BUILD)/$*
	@echo "building $*"
	@verilator $(VERILATOR_FLAGS) $(RTL) $(MODELS) $< --top-module $*_tb -Mdir $(BUILD)/$* -o sim \
	  > $(BUILD)/$*/build.log 2>&1 || { tail -20 $(BUILD)/$*/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
