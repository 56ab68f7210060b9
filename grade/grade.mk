# 130 MHz speed grade of the frozen design
#
# Same RTL, netlist, floorplan, outline, macro places, pins and power grid as the base: the grade's global
# placement starts from the base's power-grid database, and every later stage runs again in the grade's own build
# folder at the grade's core period, with the settings that flow/config.tcl gives the grade.
# Include after the flow's rules, since the base's stage databases come from there.

GRADE := 130
GRADE_BUILD := build/grade$(GRADE)
GRADE_PERIOD := 7.6923
GRADE_NAME := $(TOP)-grade$(GRADE)
GRADE_SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
GRADE_FINAL := $(GRADE_BUILD)/final
GRADE_CPUS ?= $(CPUS)
GRADE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(GRADE_BUILD) \
  SYNTH_NETLIST=$(SYNTH_NETLIST) FLOORPLAN_DB=$(FLOORPLAN_DB) PDN_DB=$(PDN_DB) FLOW_GRADE=$(GRADE) CPUS=$(GRADE_CPUS)
GRADE_CHECKS = CHECK_NETLIST=$(GRADE_FINAL)/$(TOP).v CHECK_DEF=$(GRADE_FINAL)/$(TOP).def \
  CHECK_GDS=$(GRADE_FINAL)/$(TOP).gds CHECKS_BUILD=build/checks/grade$(GRADE)

.PHONY: grade grade-place grade-clock-tree signoff-grade signoff-grade-run clean-grade grade-macro-clocks

# The base's netlist, floorplan and power grid first, in the base's folder; then the grade's stages in its own
grade:
	$(MAKE) --no-print-directory pdn
	$(GRADE_MAKE) gds

# Stages on their own, to judge the grade at placement and after the tree
grade-place:
	$(MAKE) --no-print-directory pdn
	$(GRADE_MAKE) place

grade-clock-tree:
	$(MAKE) --no-print-directory pdn
	$(GRADE_MAKE) clock-tree

# Each read port's clock pin against the registers that capture its data, and each macro's input side, on the
# grade's layout and sign-off parasitics: slow corner (setup, and the clock order, which must hold) and fast (hold)
GRADE_MACRO_REPORT := $(GRADE_BUILD)/macro_clocks
grade-macro-clocks:
	mkdir -p $(GRADE_MACRO_REPORT)
	for corner in slow:slow_1p08V_125C:1 fast:fast_1p32V_m40C:0; do \
	  IFS=: read name spef require <<< "$$corner"; \
	  export MACRO_DEF=$(abspath $(GRADE_FINAL))/$(TOP).def MACRO_SDC=$(abspath constraints/ora_top.func.sdc) \
	    MACRO_SPEF=$(abspath build/signoff)/$(GRADE_NAME)/parasitics/$$spef.spef MACRO_CORNER=$$name \
	    MACRO_PERIOD=$(GRADE_PERIOD) MACRO_REPORT=$(abspath $(GRADE_MACRO_REPORT))/$$name.tsv \
	    MACRO_REQUIRE_EARLY=$$require; \
	  $(call run_router,flow/macro_clocks.tcl,$(GRADE_MACRO_REPORT)/$$name.log); \
	done

clean-grade:
	rm -rf $(GRADE_BUILD)

# Whole sign-off of the grade and the own checks on its database; the layout is built first when asked alone
signoff-grade:
	$(MAKE) --no-print-directory clean-grade
	$(MAKE) --no-print-directory grade
	$(MAKE) --no-print-directory signoff-grade-run

signoff-grade-run:
	status=0; \
	taskset -c $(GRADE_CPUS) signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks $(GRADE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory grade-macro-clocks || status=1; \
	exit $$status
