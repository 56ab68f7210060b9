# Own checks of the final design

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
TOP ?= ora_top
BUILD ?= build/flow
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
PYTHON_EXE ?= python3
CHECKS_BUILD ?= build/checks
CHECK_THREADS := 4

# Inputs: the most finished netlist of the flow, and the final layout
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).v $(BUILD)/route/$(TOP).v \
  $(BUILD)/clock_tree/$(TOP).v $(BUILD)/detail_place/$(TOP).v))
CHECK_DEF ?= $(BUILD)/final/$(TOP).def
CHECK_GDS ?= $(BUILD)/final/$(TOP).gds
CHECK_OUTLINE ?= $(BUILD)/floorplan/outline.def
CHECK_SDC ?= constraints/ora_top.func.sdc
# Parasitics for the clock check; empty extracts them from the final layout
CHECK_SPEF ?=

# Views as the flow reads them: the platform's technology, cell and macro LEF, so that via rule names agree,
# and the kit's macro LEF where the platform has none
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECK_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_LEF)/$(macro).lef) $(KIT)/sg13g2_sram/lef/$(macro).lef))
MACRO_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)
CELL_MODELS := $(CHECKS_BUILD)/cell_models.v
SCAN_MODELS = $(CELL_MODELS) tb/models/sg13g2_slgcp_1.v $(MACRO_MODELS)

# Run a check on a planted fault, and pass only if it fails there for that fault: $(1) name, $(2) command,
# $(3) text that names the fault in the check's output
define expect_failure
	@mkdir -p $(CHECKS_BUILD)/selftest
	@echo "selftest: $(1) on its planted fault"
	@if ( $(2) ) > $(CHECKS_BUILD)/selftest/$(1).log 2>&1; then \
	  echo "selftest: $(1) passed its planted fault, see $(CHECKS_BUILD)/selftest/$(1).log"; exit 1; \
	fi
	@grep -q "^[A-Z0-9 ]* FAIL" $(CHECKS_BUILD)/selftest/$(1).log && grep -q "$(3)" $(CHECKS_BUILD)/selftest/$(1).log || \
	  { echo "selftest: $(1) failed without naming the fault ($(3)), see $(CHECKS_BUILD)/selftest/$(1).log"; exit 1; }
	@echo "selftest: $(1) failed as it must: $$(grep '^[A-Z0-9 ]* FAIL' $(CHECKS_BUILD)/selftest/$(1).log | tail -1)"
endef

include tools/netlist_sim.mk

.PHONY: checks check-scan-shift check-utilization check-clocks check-topmetal2 checks-selftest

checks: check-scan-shift check-reset-x check-utilization check-clocks check-topmetal2

# Cell models from the Liberty functions
# Cells whose outputs have no function (the clock gates) are left out here and take their own models.
$(CELL_MODELS): $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Scan shift through every chain
check-scan-shift: $(CELL_MODELS)
	python3 checks/scan_shift.py $(CHECK_NETLIST) --work $(CHECKS_BUILD)/scan_shift --models $(SCAN_MODELS) \
	  --threads $(CHECK_THREADS)

# Utilization over the core, macros included
check-utilization:
	python3 checks/utilization.py --def $(CHECK_DEF) --outline $(CHECK_OUTLINE) --lef $(CHECK_LEFS)

# Skew and insertion delay at each corner
check-clocks:
	python3 checks/clock_tree.py --def $(CHECK_DEF) --sdc $(CHECK_SDC) --macros $(MACROS) --lef $(CHECK_LEFS) \
	  --work $(CHECKS_BUILD)/clocks $(if $(CHECK_SPEF),--spef $(CHECK_SPEF))

# TopMetal2 wide-line spacing
check-topmetal2:
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON_EXE) checks/topmetal2.py $(CHECK_GDS) --report $(CHECKS_BUILD)/topmetal2.txt

# Every check on its planted fault, the layout stages' hold check of both modes among them
checks-selftest: $(CELL_MODELS) selftest-reset-x hold-check-selftest
	$(call expect_failure,scan_shift,python3 checks/scan_shift.py tests/cases/checks/scan_enable_tied_low.v \
	  --work $(CHECKS_BUILD)/selftest/scan_shift --models $(SCAN_MODELS) --threads $(CHECK_THREADS),chain 5. 2 flops. [0-9]* of [0-9]* bits wrong)
	$(call expect_failure,utilization,python3 checks/utilization.py --def tests/cases/checks/outline_without_rows.def \
	  --outline tests/cases/checks/outline_without_rows.def --lef $(CHECK_LEFS),has no rows)
	$(call expect_failure,clocks,python3 checks/clock_tree.py --def tests/cases/checks/ring_clock_without_sinks.def \
	  --sdc $(CHECK_SDC) --macros $(MACROS) --lef $(CHECK_LEFS) --work $(CHECKS_BUILD)/selftest/clocks,clk_ring at slow: no sinks)
	$(call expect_failure,topmetal2,$(PYTHON_EXE) checks/topmetal2.py tests/cases/checks/topmetal2_close_lines.gds,violation 10.50 to 6.50. 4.000 um)
	@echo "SELFTEST PASS: every check failed on its planted fault"
