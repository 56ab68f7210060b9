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
# The route stage writes final/; the route repair then reroutes the nets that the router's check on the routed layout
# finds, in repaired/, which is the layout that sign-off judges
GRADE_ROUTED := $(GRADE_BUILD)/final
GRADE_FINAL := $(GRADE_BUILD)/repaired
GRADE_CPUS ?= $(CPUS)
GRADE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(GRADE_BUILD) \
  SYNTH_NETLIST=$(SYNTH_NETLIST) FLOORPLAN_DB=$(FLOORPLAN_DB) PDN_DB=$(PDN_DB) FLOW_GRADE=$(GRADE) CPUS=$(GRADE_CPUS)
GRADE_CHECKS = CHECK_NETLIST=$(GRADE_FINAL)/$(TOP).v CHECK_DEF=$(GRADE_FINAL)/$(TOP).def \
  CHECK_GDS=$(GRADE_FINAL)/$(TOP).gds CHECKS_BUILD=build/checks/grade$(GRADE)

# Macro clock report of a layout at the grade's period in one corner: $(1) final DEF, $(2) the corner's SPEF,
# $(3) corner (slow or fast), $(4) report TSV, $(5) 1 to require every read clock ahead of its capturing registers,
# $(6) log
define macro_clock_report
	export MACRO_DEF=$(abspath $(1)) MACRO_SDC=$(abspath constraints/ora_top.func.sdc) MACRO_SPEF=$(abspath $(2)) \
	  MACRO_CORNER=$(3) MACRO_PERIOD=$(GRADE_PERIOD) MACRO_REPORT=$(abspath $(4)) MACRO_REQUIRE_EARLY=$(5); \
	$(call run_router,flow/macro_clocks.tcl,$(6))
endef

.PHONY: grade grade-final grade-place grade-clock-tree signoff-grade signoff-grade-run clean-grade grade-macro-clocks

# The macro clock reports read the grade's settings, which give the read clock rule's bounds
grade-macro-clocks grade-plan grade-plan-order: FLOW_GRADE := $(GRADE)

# The base's netlist, floorplan and power grid first, in the base's folder; then the grade's stages in its own
grade:
	$(MAKE) --no-print-directory pdn
	$(GRADE_MAKE) grade-final

# Route repair on the grade's routed database, then its GDS; made inside the grade's build, whose settings it takes
grade-final: $(GRADE_FINAL)/$(TOP).gds

$(GRADE_FINAL)/$(TOP).def $(GRADE_FINAL)/$(TOP).v &: $(GRADE_BUILD)/route/$(TOP).odb flow/route_repair.tcl \
  flow/timing_report.tcl $(FLOW_COMMON)
	rm -rf $(GRADE_FINAL)
	mkdir -p $(GRADE_FINAL)
	export REPAIR_START=$(abspath $(GRADE_BUILD))/route/$(TOP).odb REPAIR_DIR=$(abspath $(GRADE_FINAL)); \
	$(call run_router,flow/route_repair.tcl,$(GRADE_FINAL)/route_repair.log)

$(GRADE_FINAL)/$(TOP).gds: $(GRADE_FINAL)/$(TOP).def flow/gds.py
	$(call timed,gds,python3 flow/gds.py $< $@ --macros $(MACROS) 2>&1 | tee $(dir $@)gds.log)

# Stages on their own, to judge the grade at placement and after the tree
grade-place:
	$(MAKE) --no-print-directory pdn
	$(GRADE_MAKE) place

grade-clock-tree:
	$(MAKE) --no-print-directory pdn
	$(GRADE_MAKE) clock-tree

# Each read port's clock pin against the registers that capture its data, and each macro's input side, on the
# grade's layout and sign-off parasitics: slow corner (setup, the clock order and the lead's lower bound, which must
# hold) and fast (hold, and the lead's upper bound, which must hold)
GRADE_MACRO_REPORT := $(GRADE_BUILD)/macro_clocks
grade-macro-clocks:
	mkdir -p $(GRADE_MACRO_REPORT)
	for corner in slow:slow_1p08V_125C:1 fast:fast_1p32V_m40C:0; do \
	  IFS=: read name spef require <<< "$$corner"; \
	  export MACRO_REQUIRE_BOUNDS=1; \
	  $(call macro_clock_report,$(GRADE_FINAL)/$(TOP).def,build/signoff/$(GRADE_NAME)/parasitics/$$spef.spef,$$name,$(GRADE_MACRO_REPORT)/$$name.tsv,$$require,$(GRADE_MACRO_REPORT)/$$name.log); \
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

# Plan of the grade: the base's final layout timed at the grade's period on the base's sign-off parasitics, by path
# class (failing and near ends), and its macro clock pins against their capturing registers. The base hangs its read
# clocks after their capturing registers, so the macro clock report, asked to require the order, must fail there.
GRADE_PLAN := build/grade$(GRADE)_plan
BASE_PARASITICS := build/signoff/$(TOP)/parasitics

.PHONY: grade-plan grade-plan-order
grade-plan:
	rm -rf $(GRADE_PLAN)
	mkdir -p $(GRADE_PLAN)
	export LIMIT_DEF=$(abspath $(BUILD))/final/$(TOP).def LIMIT_SDC=$(abspath constraints/ora_top.func.sdc) \
	  LIMIT_SPEF=$(abspath $(BASE_PARASITICS))/slow_1p08V_125C.spef LIMIT_PERIOD=$(GRADE_PERIOD) \
	  LIMIT_REPORT=$(abspath $(GRADE_PLAN))/limit.txt; \
	$(call run_router,flow/clock_limit.tcl,$(GRADE_PLAN)/limit.log)
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  IFS=: read name spef <<< "$$corner"; \
	  $(call macro_clock_report,$(BUILD)/final/$(TOP).def,$(BASE_PARASITICS)/$$spef.spef,$$name,$(GRADE_PLAN)/macros_$$name.tsv,0,$(GRADE_PLAN)/macros_$$name.log); \
	done
	status=0; \
	$(MAKE) --no-print-directory grade-plan-order BASE_PARASITICS=$(BASE_PARASITICS) > $(GRADE_PLAN)/selftest.make.log 2>&1 \
	  || status=$$?; \
	if [ $$status -eq 0 ]; then echo "grade plan: the macro clock report passed the base's late read clocks"; exit 1; fi; \
	grep -q "read ports are clocked later than the registers that capture their data" $(GRADE_PLAN)/selftest.log || \
	  { echo "grade plan: the macro clock report failed on the base without naming late read clocks"; exit 1; }; \
	echo "grade plan: the macro clock report failed on the base's late read clocks, as it must"
	for bound in lower:slow:slow_1p08V_125C:: upper:fast:fast_1p32V_m40C:3.0; do \
	  IFS=: read name corner spef margin <<< "$$bound"; \
	  status=0; \
	  $(MAKE) --no-print-directory grade-plan-bound BOUND_NAME=$$name BOUND_CORNER=$$corner BOUND_SPEF=$$spef \
	    BOUND_MARGIN=$$margin > $(GRADE_PLAN)/bound_$$name.make.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "grade plan: the $$name lead bound passed the base"; exit 1; fi; \
	  grep -q "read clocks lie outside the read clock rule's bounds" $(GRADE_PLAN)/bound_$$name.log || \
	    { echo "grade plan: the $$name lead bound failed without naming its bound"; exit 1; }; \
	  echo "grade plan: the $$name lead bound failed on the base, as it must: $$(grep -m1 'leads by' $(GRADE_PLAN)/bound_$$name.log)"; \
	done
	cat $(GRADE_PLAN)/limit.txt
	column -t $(GRADE_PLAN)/macros_slow.tsv $(GRADE_PLAN)/macros_fast.tsv

# The macro clock report on the base, required to find every read clock ahead of its capturing registers
grade-plan-order:
	$(call macro_clock_report,$(BUILD)/final/$(TOP).def,$(BASE_PARASITICS)/slow_1p08V_125C.spef,slow,$(GRADE_PLAN)/selftest.tsv,1,$(GRADE_PLAN)/selftest.log)

# A lead bound of the read clock rule required on the base: the lower one at the slow corner, where the base's read
# clocks lag; the upper one at the fast corner with a hold margin of 3.0 ns, beyond every read path's hold slack
.PHONY: grade-plan-bound
grade-plan-bound: FLOW_GRADE := $(GRADE)
grade-plan-bound:
	export MACRO_REQUIRE_BOUNDS=1 MACRO_HOLD_MARGIN=$(BOUND_MARGIN); \
	$(call macro_clock_report,$(BUILD)/final/$(TOP).def,$(BASE_PARASITICS)/$(BOUND_SPEF).spef,$(BOUND_CORNER),$(GRADE_PLAN)/bound_$(BOUND_NAME).tsv,0,$(GRADE_PLAN)/bound_$(BOUND_NAME).log)

# Picture of the grade's final layout, as committed in runs/layout_grade130.png
.PHONY: grade-picture
grade-picture:
	test -f $(GRADE_FINAL)/$(TOP).def || { echo "grade picture: $(GRADE_FINAL)/$(TOP).def is missing, run make grade"; exit 1; }
	mkdir -p $(GRADE_BUILD)/picture
	PICTURE_WIDTH=770 PICTURE_DEF=$(GRADE_FINAL)/$(TOP).def PICTURE_PNG=$(GRADE_BUILD)/picture/layout.png \
	  QT_QPA_PLATFORM=offscreen $(FLOW_ENV) openroad -exit flow/picture.tcl 2>&1 | tee $(GRADE_BUILD)/picture/picture.log
