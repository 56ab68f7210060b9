# Tool commands of the build

comma := ,
space := $(subst ,, )

# Run synthesis: $(1) netlist, $(2) log
SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SYNTH_MACROS="$(MACROS)" SYNTH_ASSIGN_SIZE="$(ASSIGN_SIZE)" \
  SYNTH_DEFINES="$(DEFINES)" SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR)

define run_synthesis
	mkdir -p $(dir $(1))
	$(call timed,synthesis,$(SYNTH_ENV) SYNTH_OUT=$(abspath $(dir $(1))) SYNTH_NETLIST=$(abspath $(1)) \
	  taskset -c $(CPUS) gatesyn tools/synth.tcl 2>&1 | tee $(2))
endef

# The router on one script, with the flow's settings and cores: $(1) script
router_command = $(FLOW_ENV) taskset -c $(CPUS) laypnr -exit $(1)

# Run one router stage: $(1) script, $(2) log
define run_router
	$(call timed,$(notdir $(1)),$(call router_command,$(1)) 2>&1 | tee $(2))
endef

# Run a router script whose failure is the expected outcome, as one command whose exit status is the router's:
# $(1) script, $(2) log
run_router_status = $(call router_command,$(1)) > $(2) 2>&1

# Equivalence of a netlist of the flow against the RTL: $(1) netlist, $(2) folder
# Every x of the reference must agree for each of its values (golden_x free), so the proof is exact.
define run_equivalence
	rm -rf $(2)
	mkdir -p $(2)/inputs
	taskset -c $(CPUS) gatesyn ref --top $(TOP) $(if $(ASSIGN_SIZE),-G ASSIGN_SIZE=$(ASSIGN_SIZE)) \
	  $(foreach define,$(DEFINES),-D $(define)) \
	  $(foreach macro,$(MACROS),--lib $(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
	  --lib $(CELL_LIB) --remove-port scan_out --findings $(2)/inputs/ref.findings \
	  -o $(2)/inputs/ref.v $(RTL_FILES)
	python3 tools/strip_ports.py $(1) $(2)/inputs/netlist.v scan_out
	cp -r $(BUILD)/synth/stages $(2)/inputs/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@CELL_LIB@|$(CELL_LIB)|g' \
	  -e "s|@MACRO_LIBS@|$(subst $(space),$(comma) ,$(foreach macro,$(MACROS),'$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib'))|" \
	  -e 's|@THREADS@|$(THREADS)|g' \
	  tools/eqcheck.job > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(call timed,equivalence,taskset -c $(CPUS) eqcheck --config job.yaml 2>&1 | tee equivalence.log)
endef

.PHONY: equivalence ci-equivalence eqcheck ci-eqcheck
equivalence: $(PLACED_NETLIST)
	$(call run_equivalence,$(PLACED_NETLIST),$(BUILD)/equivalence/placed)

ci-equivalence: $(CI_NETLIST)
	$(call run_equivalence,$(CI_NETLIST),$(BUILD)/equivalence/global_place)

eqcheck: equivalence

ci-eqcheck: ci-equivalence

# The equivalence job must fail on the CI netlist with one gate changed
.PHONY: equivalence-selftest
equivalence-selftest: $(CI_NETLIST)
	rm -rf $(BUILD)/equivalence/changed_gate
	mkdir -p $(BUILD)/equivalence/changed_gate
	python3 tools/change_gate.py $(CI_NETLIST) $(BUILD)/equivalence/changed_gate/$(TOP).v \
	  --cell sg13g2_and2_1 --to sg13g2_or2_1 --index 0
	status=0; \
	$(MAKE) --no-print-directory run-equivalence-changed || status=$$?; \
	if [ $$status -eq 0 ]; then echo "equivalence self-test: the changed netlist passed, so the job cannot fail"; exit 1; fi; \
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(BUILD)/equivalence/changed_gate/check/equivalence.log || \
	  { echo "equivalence self-test: the job stopped without a verdict of difference"; exit 1; }; \
	echo "equivalence self-test: the changed netlist failed, as it must"

.PHONY: run-equivalence-changed
run-equivalence-changed:
	$(call run_equivalence,$(BUILD)/equivalence/changed_gate/$(TOP).v,$(BUILD)/equivalence/changed_gate/check)

# Router settings that the timing ECO's repair sources
ROUTER_REPAIR_SETTINGS := $(abspath tools/repair_reachable.tcl)
