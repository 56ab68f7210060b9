# Build of ora_top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := ora_top
THREADS ?= 8
CPUS ?= 0-7
# Trial assignment size; empty takes the RTL's own
ASSIGN_SIZE ?=
BUILD := build/flow
SDC ?= constraints/ora_top.func.sdc
SIGNOFF_SDC_DIR := /opt/signoff
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Design file: the base's, or the 64-site derivative's, whose macros set the assignment size
DESIGN_FILE ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["macros"]))')
DEFINES ?= $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")).get("defines") or {}; \
  print(" ".join(f"{name}={value}" for name, value in d.items()))')

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).synth.v
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
PDN_DB := $(BUILD)/pdn/$(TOP).odb
GLOBAL_DB := $(BUILD)/global_place/$(TOP).odb
SCAN_DB := $(BUILD)/scan/$(TOP).odb
PLACED_DB := $(BUILD)/detail_place/$(TOP).odb
CI_NETLIST := $(BUILD)/scan/$(TOP).v
PLACED_NETLIST := $(BUILD)/detail_place/$(TOP).v
# Settings, views, the modes of the stages from the clock tree on and the row fill
SHIFT_SDC := constraints/ora_top.shift.sdc
FLOW_COMMON := flow/config.tcl flow/views.tcl flow/modes.tcl flow/fill.tcl $(SHIFT_SDC)
# Speed grade of a build: empty for the base; the 130 MHz grade's rules in grade/grade.mk set it
FLOW_GRADE ?=
# Assignment-size variant of a build: empty for the base; the 64-site derivative's rules in n64/n64.mk set it, and
# the DEF whose pin order it keeps
FLOW_VARIANT ?=
FLOW_PIN_ORDER_DEF ?=
FLOW_ENV = FLOW_BUILD=$(abspath $(BUILD)) FLOW_NETLIST=$(abspath $(SYNTH_NETLIST)) FLOW_SDC=$(abspath $(SDC)) \
  FLOW_SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
  FLOW_PDN_DB=$(abspath $(PDN_DB)) FLOW_GRADE=$(FLOW_GRADE) FLOW_VARIANT=$(FLOW_VARIANT) \
  FLOW_PIN_ORDER_DEF=$(abspath $(FLOW_PIN_ORDER_DEF)) THREADS=$(THREADS)

# Run a command and add its wall time to the stage times: $(1) name, $(2) command
timed = start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start )) s" >> $(abspath $(BUILD))/times.txt

include tools/tools.mk

.PHONY: synth floorplan pdn global-place scan-stitch place clock-tree route gds handoff signoff signoff-base signoff-base-run \
  signoff-eco picture final-picture \
  check-floorplan \
  check-floorplan-mutants ci-flow ci-checks ci clean-flow

# Synthesis and cell count
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC) $(DESIGN_FILE) tools/synth.tcl tools/tools.mk flow/count_cells.py
	mkdir -p $(BUILD)
	$(call run_synthesis,$@,$(BUILD)/synth/synth.log)
	python3 flow/count_cells.py $@ --report $(BUILD)/synth/cells.txt

# Floorplan, scan swap and power grid
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl flow/floorplan.py flow/pin_order.py flow/scan_swap.tcl $(FLOW_COMMON) \
  $(FLOW_PIN_ORDER_DEF)
	mkdir -p $(dir $@)
	$(call run_router,flow/floorplan.tcl,$(dir $@)floorplan.log)

pdn: $(PDN_DB)

$(PDN_DB): $(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_COMMON)
	mkdir -p $(dir $@)
	$(call run_router,flow/pdn.tcl,$(dir $@)pdn.log)

# Global placement and scan stitching
global-place: $(GLOBAL_DB)

$(GLOBAL_DB): $(PDN_DB) flow/global_place.tcl $(FLOW_COMMON)
	mkdir -p $(dir $@)
	$(call run_router,flow/global_place.tcl,$(dir $@)global_place.log)

scan-stitch: $(SCAN_DB)

$(SCAN_DB) $(CI_NETLIST) &: $(GLOBAL_DB) flow/scan_stitch.tcl flow/scan_chains.py $(FLOW_COMMON)
	mkdir -p $(dir $@)
	$(call run_router,flow/scan_stitch.tcl,$(dir $@)scan_stitch.log)

# Repair, detailed placement and placed timing
place: $(PLACED_DB)

$(PLACED_DB) $(PLACED_NETLIST) &: $(SCAN_DB) flow/detail_place.tcl flow/timing_report.tcl $(FLOW_COMMON)
	mkdir -p $(dir $@)
	$(call run_router,flow/detail_place.tcl,$(dir $@)detail_place.log)

# Clock tree with setup and hold repair
CTS_DB := $(BUILD)/clock_tree/$(TOP).odb

clock-tree: $(CTS_DB)

$(CTS_DB): $(PLACED_DB) flow/clock_tree.tcl flow/macro_read.tcl flow/macro_read_clock.tcl flow/timing_report.tcl \
  $(FLOW_COMMON)
	mkdir -p $(dir $@)
	$(call run_router,flow/clock_tree.tcl,$(dir $@)clock_tree.log)

# The stages' hold check of both modes on its planted fault: one scan chain's hold shortened on the clock tree
# stage's database; it passes only if the check stops and names shift
HOLD_FAULT_DIR := $(BUILD)/hold_fault

.PHONY: hold-check-selftest
hold-check-selftest: $(CTS_DB) flow/hold_fault.tcl $(FLOW_COMMON)
	rm -rf $(HOLD_FAULT_DIR)
	mkdir -p $(HOLD_FAULT_DIR)
	status=0; \
	export HOLD_FAULT_DB=$(abspath $(CTS_DB)) HOLD_FAULT_DIR=$(abspath $(HOLD_FAULT_DIR)); \
	$(call run_router_status,flow/hold_fault.tcl,$(HOLD_FAULT_DIR)/hold_fault.log) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "hold check self-test: the check passed its planted fault"; exit 1; fi; \
	grep -q "^hold fault: scan link" $(HOLD_FAULT_DIR)/hold_fault.log || \
	  { echo "hold check self-test: no fault was planted, see $(HOLD_FAULT_DIR)/hold_fault.log"; exit 1; }; \
	grep -q "^Error: .*hold: planted fault on .*under the floor.*shift" $(HOLD_FAULT_DIR)/hold_fault.log || \
	  { echo "hold check self-test: the check did not stop on shift hold, see $(HOLD_FAULT_DIR)/hold_fault.log"; exit 1; }; \
	grep "^hold fault: \|^Error: " $(HOLD_FAULT_DIR)/hold_fault.log; \
	echo "hold check self-test: the check stopped on the shortened scan link, as it must"

# Routing, antenna repair and fill, with the final database and DEF for sign-off
ROUTED_DB := $(BUILD)/route/$(TOP).odb
FINAL_DB := $(BUILD)/final/$(TOP).odb
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
FINAL_GDS := $(BUILD)/final/$(TOP).gds

route: $(ROUTED_DB)

$(ROUTED_DB) $(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(CTS_DB) flow/route.tcl flow/timing_report.tcl $(FLOW_COMMON)
	mkdir -p $(dir $(ROUTED_DB)) $(dir $(FINAL_DB))
	$(call run_router,flow/route.tcl,$(dir $(ROUTED_DB))route.log)

# GDS of the final DEF with the cells' and macros' layouts
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	$(call timed,gds,python3 flow/gds.py $(FINAL_DEF) $(FINAL_GDS) --macros $(MACROS) 2>&1 | tee $(dir $@)gds.log)

# Hand-off views of the base, the 115 MHz revision and the 130 MHz grade, each from the layout that its sign-off run
# judged. The revision's and the grade's folders come from eco/eco.mk and grade/grade.mk, which are included further
# down, so they are expanded in recipes only.
HANDOFF ?= build/handoff
HANDOFF_VIEWS := abstract slow typ fast
HANDOFF_BASE_LAYOUT ?= $(BUILD)/final
HANDOFF_BASE_SIGNOFF ?= build/signoff/$(TOP)
HANDOFF_ECO_LAYOUT ?= $(ECO_FINAL)
HANDOFF_ECO_SIGNOFF ?= build/signoff/$(basename $(notdir $(ECO_SIGNOFF_CONFIG)))

HANDOFF_GRADE_LAYOUT ?= $(GRADE_FINAL)
HANDOFF_GRADE_SIGNOFF ?= build/signoff/$(GRADE_NAME)
HANDOFF_N64_LAYOUT ?= $(N64_FINAL)
HANDOFF_N64_SIGNOFF ?= build/signoff/$(N64_NAME)

.PHONY: handoff-base handoff-eco115 handoff-grade130 handoff-n64

# Check that every database has the pins that the integration notes list, in the same order; the 64-site
# derivative has an outline of its own, so its pins are held to the base's edges, order, layers and sizes
handoff: handoff-base handoff-eco115 handoff-grade130 handoff-n64
	python3 flow/pin_order.py compare $(HANDOFF)/base/pin_order.csv $(HANDOFF)/eco115/pin_order.csv
	python3 flow/pin_order.py compare $(HANDOFF)/base/pin_order.csv $(HANDOFF)/grade130/pin_order.csv
	python3 flow/pin_order.py compare $(HANDOFF)/base/pin_order.csv $(HANDOFF)/n64/pin_order.csv --order-only
	python3 flow/pin_order.py document doc/integration.rst $(HANDOFF)/base/pin_order.rst
	python3 flow/pin_order.py document doc/integration.rst $(HANDOFF)/n64/pin_order.rst

handoff-base:
	$(call handoff_views,base,$(HANDOFF_BASE_LAYOUT),$(HANDOFF_BASE_SIGNOFF),)

handoff-eco115:
	$(call handoff_views,eco115,$(HANDOFF_ECO_LAYOUT),$(HANDOFF_ECO_SIGNOFF),$(ECO_PERIOD))

handoff-grade130:
	$(call handoff_views,grade130,$(HANDOFF_GRADE_LAYOUT),$(HANDOFF_GRADE_SIGNOFF),$(GRADE_PERIOD))

handoff-n64:
	$(call handoff_views,n64,$(HANDOFF_N64_LAYOUT),$(HANDOFF_N64_SIGNOFF),)

# Stage times of the hand-off go beside its folders
handoff-base handoff-eco115 handoff-grade130 handoff-n64: private timed = start=$$(date +%s); $(2); \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(abspath $(HANDOFF))/times.txt

# Views of one revision: $(1) name, $(2) final layout folder, $(3) its sign-off folder, $(4) core period or empty
define handoff_views
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
	python3 flow/handoff_inputs.py --revision $(1) --layout $(2) --signoff $(3) --period "$(4)" --out $(HANDOFF)/$(1)
	for view in $(HANDOFF_VIEWS); do \
	  export HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)) HANDOFF_DEF=$(abspath $(2)/$(TOP).def) HANDOFF_VIEW=$$view \
	    HANDOFF_REVISION=$(1) HANDOFF_PERIOD=$(4); \
	  $(call run_router,flow/handoff.tcl,$(HANDOFF)/logs/$(1)/$$view.log); \
	done
	python3 flow/pin_order.py write $(2)/$(TOP).def --csv $(HANDOFF)/$(1)/pin_order.csv --rst $(HANDOFF)/$(1)/pin_order.rst \
	  --source "the final DEF of the $(1) revision"
	python3 flow/site_map.py --csv $(HANDOFF)/$(1)/site_map.csv
	cd $(HANDOFF)/$(1) && sha256sum * > SHA256SUMS
endef

# Whole sign-off from a clean build, then the project's own checks
SIGNOFF_TOML := signoff/ora_top.toml
SIGNOFF_JOBS ?= 4

# Every delivered database runs to the end, so that one build gives a verdict for each: the base, its 115 MHz
# revision, the 130 MHz grade and the 64-site derivative. The base's layout comes first, since the grade starts from
# its power grid and the derivative takes its pin order. Then two parts run side by side on their own cores: the
# base's sign-off and the ECO, which reads the base's sign-off parasitics; and the grade's layout and sign-off
# followed by the derivative's. Each database writes its own log, and the verdicts are printed at the end. Three
# sign-offs side by side, as until release 1.2, ran the build machine's 47 GB out of memory once the rows held
# decoupling cells: the first release-1.3 build lost the derivative's run to the kernel's out-of-memory killer.
SIGNOFF_BASE_CPUS ?= 0-6
SIGNOFF_GRADE_CPUS ?= 7-14
SIGNOFF_N64_CPUS ?= $(SIGNOFF_GRADE_CPUS)
SIGNOFF_LOGS := build/signoff_logs

signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory gds
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	( part=0; \
	  $(MAKE) --no-print-directory signoff-base-run CPUS=$(SIGNOFF_BASE_CPUS) || part=1; \
	  $(MAKE) --no-print-directory signoff-eco CPUS=$(SIGNOFF_BASE_CPUS) || part=1; \
	  exit $$part ) > $(SIGNOFF_LOGS)/base_and_eco.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-grade CPUS=$(SIGNOFF_GRADE_CPUS) GRADE_CPUS=$(SIGNOFF_GRADE_CPUS) \
	  > $(SIGNOFF_LOGS)/grade.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory signoff-n64 CPUS=$(SIGNOFF_N64_CPUS) N64_CPUS=$(SIGNOFF_N64_CPUS) \
	  > $(SIGNOFF_LOGS)/n64.log 2>&1 || status=1; \
	wait $$base || status=1; \
	grep -h "^SIGNOFF \|FAIL\|: timing not met\|Killed" $(SIGNOFF_LOGS)/base_and_eco.log $(SIGNOFF_LOGS)/grade.log \
	  $(SIGNOFF_LOGS)/n64.log || true; \
	exit $$status

signoff-base:
	$(MAKE) clean-flow
	$(MAKE) gds
	$(MAKE) signoff-base-run

# The base's whole sign-off and own checks on the layout in the flow's build folder
signoff-base-run:
	status=0; \
	taskset -c $(CPUS) signoff run $(SIGNOFF_TOML) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	if [ -f checks/checks.mk ]; then $(MAKE) checks || status=1; \
	else echo "signoff: checks/checks.mk is missing, so the own checks did not run"; status=1; fi; \
	exit $$status

# ECO rounds from the routed base, then the 115 MHz revision's whole sign-off and the own checks on its database
ECO_CHECKS = CHECK_NETLIST=$(ECO_FINAL)/$(TOP).v CHECK_DEF=$(ECO_FINAL)/$(TOP).def CHECK_GDS=$(ECO_FINAL)/$(TOP).gds \
  CHECKS_BUILD=build/checks/eco115

signoff-eco:
	$(MAKE) clean-eco
	$(MAKE) eco
	status=0; \
	taskset -c $(CPUS) signoff run $(ECO_SIGNOFF_CONFIG) -D layout=$(ECO_FINAL) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  || status=1; \
	$(MAKE) checks $(ECO_CHECKS) || status=1; \
	exit $$status

# Worst paths and the core clock's limit by path class, of each database from its sign-off run
TIMING_SUMMARY := build/timing_summary
SIGNOFF_CORNER_DIR = build/signoff/$(1)/timing/func

.PHONY: timing-summary
timing-summary:
	mkdir -p $(TIMING_SUMMARY)
	for revision in $(TOP):$(BUILD)/final: $(basename $(notdir $(ECO_SIGNOFF_CONFIG))):$(ECO_FINAL):$(ECO_PERIOD) \
	  $(GRADE_NAME):$(GRADE_FINAL):$(GRADE_PERIOD) $(N64_NAME):$(N64_FINAL):; do \
	  IFS=: read name layout period <<< "$$revision"; \
	  python3 flow/worst_paths.py $(call SIGNOFF_CORNER_DIR,$$name)/slow_1p08V_125C/setup.rpt \
	    --title "Worst setup paths of $$name, func, slow corner" > $(TIMING_SUMMARY)/$$name.setup.rst; \
	  python3 flow/worst_paths.py $(call SIGNOFF_CORNER_DIR,$$name)/fast_1p32V_m40C/hold.rpt \
	    --title "Worst hold paths of $$name, func, fast corner" > $(TIMING_SUMMARY)/$$name.hold.rst; \
	  export LIMIT_DEF=$(abspath $$layout)/$(TOP).def LIMIT_SDC=$(abspath constraints/ora_top.func.sdc) \
	    LIMIT_SPEF=$(abspath build/signoff)/$$name/parasitics/slow_1p08V_125C.spef LIMIT_PERIOD=$$period \
	    LIMIT_REPORT=$(abspath $(TIMING_SUMMARY))/$$name.limit.txt; \
	  $(call run_router,flow/clock_limit.tcl,$(TIMING_SUMMARY)/$$name.limit.log); \
	done
	cat $(TIMING_SUMMARY)/*.limit.txt
	$(MAKE) --no-print-directory hold-summary

# Worst hold at the fast corner in both modes, by layout step, of each database
.PHONY: hold-summary
hold-summary:
	mkdir -p $(TIMING_SUMMARY)
	python3 flow/hold_summary.py \
	  --database $(TOP) $(BUILD)/clock_tree/hold_modes.tsv $(BUILD)/route/hold_modes.tsv \
	  --database $(basename $(notdir $(ECO_SIGNOFF_CONFIG))) $$(ls $(ECO_BUILD)/round*/hold_modes.tsv | sort -V) \
	  --database $(GRADE_NAME) $(GRADE_BUILD)/clock_tree/hold_modes.tsv $(GRADE_BUILD)/route/hold_modes.tsv \
	    $(GRADE_FINAL)/hold_modes.tsv \
	  --database $(N64_NAME) $(N64_BUILD)/clock_tree/hold_modes.tsv $(N64_BUILD)/route/hold_modes.tsv \
	    $(N64_FINAL)/hold_modes.tsv \
	  > $(TIMING_SUMMARY)/hold_modes.rst
	cat $(TIMING_SUMMARY)/hold_modes.rst

# One path in full between named registers on a routed layout, at the slow corner on sign-off's parasitics:
# PATH_PAIRS="START_INSTANCE END_PIN;...", PATH_LAYOUT (a folder with the DEF), PATH_SPEF, PATH_PERIOD, PATH_REPORT
PATH_LAYOUT ?= $(BUILD)/final
PATH_SPEF ?= build/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef
PATH_REPORT ?= $(TIMING_SUMMARY)/path_detail.txt

.PHONY: path-detail
path-detail:
	test -n '$(value PATH_PAIRS)' || { echo "path-detail: set PATH_PAIRS"; exit 1; }
	mkdir -p $(dir $(PATH_REPORT))
	export PATH_DEF=$(abspath $(PATH_LAYOUT))/$(TOP).def PATH_SDC=$(abspath constraints/ora_top.func.sdc) \
	  PATH_SPEF=$(abspath $(PATH_SPEF)) PATH_PERIOD=$(PATH_PERIOD) PATH_PAIRS='$(value PATH_PAIRS)' \
	  PATH_REPORT=$(abspath $(PATH_REPORT)); \
	$(call run_router,flow/path_detail.tcl,$(basename $(PATH_REPORT)).log)
	grep -A1 "^path " $(PATH_REPORT)

# Layout picture and congestion map
picture: $(BUILD)/picture/$(TOP).png

$(BUILD)/picture/$(TOP).png: $(PLACED_DB) flow/picture.tcl flow/congestion.tcl
	mkdir -p $(dir $@)
	$(call run_router,flow/congestion.tcl,$(dir $@)congestion.log)
	PICTURE_DEF=$(BUILD)/detail_place/$(TOP).def PICTURE_PNG=$@ PICTURE_CONGESTION=$(dir $@)congestion.rpt \
	  QT_QPA_PLATFORM=offscreen $(FLOW_ENV) openroad -exit flow/picture.tcl 2>&1 | tee $(dir $@)picture.log

# Trial of decoupling cells placed after the detailed route, on a database routed with fill cells alone
# (DECAP_TRIAL_START), with the GDS of each layout for sign-off's DRC
DECAP_TRIAL_DIR := build/decap_trial

.PHONY: decap-trial
decap-trial: flow/decap_trial.tcl flow/gds.py $(FLOW_COMMON)
	test -n "$(DECAP_TRIAL_START)" || { echo "decap trial: set DECAP_TRIAL_START to a routed database"; exit 1; }
	rm -rf $(DECAP_TRIAL_DIR)
	mkdir -p $(DECAP_TRIAL_DIR)
	export DECAP_TRIAL_START=$(abspath $(DECAP_TRIAL_START)) DECAP_TRIAL_DIR=$(abspath $(DECAP_TRIAL_DIR)); \
	$(call run_router,flow/decap_trial.tcl,$(DECAP_TRIAL_DIR)/decap_trial.log)
	for layout in after forced; do \
	  python3 flow/gds.py $(DECAP_TRIAL_DIR)/$$layout/$(TOP).def $(DECAP_TRIAL_DIR)/$$layout/$(TOP).gds --macros $(MACROS) \
	    > $(DECAP_TRIAL_DIR)/$$layout/gds.log 2>&1; \
	done

# Global routing of the clock tree stage's database, as the route stage starts it, without and with the rows filled
# with decoupling cells: the per-layer use and the tightest area of each, for the choice of the lowest routing layer
.PHONY: congestion-fill
congestion-fill: $(CTS_DB) flow/congestion.tcl
	for fill in 0 1; do \
	  mkdir -p $(BUILD)/congestion_fill/fill$$fill; \
	  export CONGESTION_START=$(abspath $(CTS_DB)) CONGESTION_DIR=$(abspath $(BUILD))/congestion_fill/fill$$fill \
	    CONGESTION_FILL=$$fill; \
	  $(call run_router,flow/congestion.tcl,$(BUILD)/congestion_fill/fill$$fill/congestion.log); \
	done
	grep -h -A10 "Final congestion report" $(BUILD)/congestion_fill/fill*/congestion.log
	grep -h "GRT-9011" $(BUILD)/congestion_fill/fill*/congestion.log

# Picture of the base's routed layout, as runs/layout.png shows it
.PHONY: final-picture
final-picture:
	test -f $(FINAL_DEF) || { echo "final picture: $(FINAL_DEF) is missing, run make gds"; exit 1; }
	mkdir -p $(BUILD)/picture_final
	PICTURE_WIDTH=770 PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(BUILD)/picture_final/layout.png \
	  QT_QPA_PLATFORM=offscreen $(FLOW_ENV) openroad -exit flow/picture.tcl 2>&1 | tee $(BUILD)/picture_final/picture.log

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DB)
	python3 flow/check_floorplan.py --def $(BUILD)/detail_place/$(TOP).def \
	  --start-def $(BUILD)/floorplan/$(TOP).def --outline-def $(BUILD)/floorplan/outline.def --config flow/config.tcl

check-floorplan-mutants: $(PLACED_DB)
	python3 flow/check_floorplan.py --def $(BUILD)/detail_place/$(TOP).def \
	  --start-def $(BUILD)/floorplan/$(TOP).def --outline-def $(BUILD)/floorplan/outline.def --config flow/config.tcl \
	  --mutants tests/cases/floorplan_mutants.txt

# Synthesis through global placement, as CI runs it
ci-flow: $(CI_NETLIST) ci-checks

ci-checks: $(SCAN_DB) flow/ci_checks.tcl flow/ci_verdict.py
	$(call run_router,flow/ci_checks.tcl,$(BUILD)/scan/ci_checks.log)
	python3 flow/ci_verdict.py $(BUILD)/scan/ci_checks.log

# Own sign-off checks and netlist simulation, where written
-include checks/checks.mk
ifeq ($(filter tools/netlist_sim.mk,$(MAKEFILE_LIST)),)
-include tools/netlist_sim.mk
endif

# Layout part of continuous integration
include tb/bench.mk tools/four_state.mk
include ci.mk

# Stage results; trial folders and notes in the build folder stay
FLOW_STAGES := synth floorplan pdn global_place scan detail_place clock_tree route final picture equivalence

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(FLOW_STAGES)) $(BUILD)/times.txt
include eco/eco.mk
include grade/grade.mk
include n64/n64.mk
