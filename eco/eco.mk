# Timing ECO at 115 MHz

# Include after the flow's rules, since the start database and the tool recipes come from there.
ECO_BUILD ?= build/eco
ECO_START ?= $(ROUTED_DB)
ECO_SDC ?= constraints/ora_top.func.sdc
# Core period of the ECO, 115 MHz, or of a trial
ECO_PERIOD ?= 8.6957
ECO_ROUNDS ?= 3
ECO_BUDGET_PCT ?= 4
ECO_SIGNOFF_CONFIG := signoff/ora_top-eco115.toml
ECO_FINAL := $(ECO_BUILD)/final
ECO_LAYOUT ?= $(ECO_FINAL)
ECO_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Next round, after the last one that passed its record
ECO_DONE := $(wildcard $(ECO_BUILD)/round*/summary.tsv)
ECO_ROUND ?= $(words 1 $(ECO_DONE))
ECO_ROUND_DIR := $(ECO_BUILD)/round$(ECO_ROUND)
ECO_PREVIOUS := $(if $(filter 1,$(ECO_ROUND)),$(ECO_START),$(ECO_BUILD)/round$(shell echo $$(($(ECO_ROUND) - 1)))/$(TOP).odb)
# Sign-off's parasitics of the base serve the first round, those of the ECO's own sign-off the later ones
ECO_PARASITICS := build/signoff/$(if $(filter 1,$(ECO_ROUND)),$(TOP),$(basename $(notdir $(ECO_SIGNOFF_CONFIG))))/parasitics
ECO_SCRIPTS := eco/round.tcl eco/record.py flow/gds.py $(ECO_SDC) $(FLOW_COMMON) flow/timing_report.tcl \
  $(ROUTER_REPAIR_SETTINGS)

.PHONY: eco eco-round eco-equivalence eco-signoff clean-eco

# Stage times of the ECO go beside its rounds
eco-round eco-equivalence: private timed = start=$$(date +%s); $(2); \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(abspath $(ECO_BUILD))/times.txt

# One round from the previous database, then its record against the budget
eco-round: $(ECO_PREVIOUS) $(ECO_SCRIPTS)
	rm -rf $(ECO_ROUND_DIR)
	mkdir -p $(ECO_ROUND_DIR)
	began=$$(date +%s); \
	export ECO_START=$(ECO_PREVIOUS) ECO_DIR=$(ECO_ROUND_DIR) ECO_SDC=$(ECO_SDC) ECO_PERIOD=$(ECO_PERIOD) \
	  ECO_PARASITICS=$(ECO_PARASITICS) ECO_REPAIR_SETTINGS=$(ROUTER_REPAIR_SETTINGS); \
	$(call run_router,eco/round.tcl,$(ECO_ROUND_DIR)/round.log); \
	$(call timed,eco gds,python3 flow/gds.py $(ECO_ROUND_DIR)/$(TOP).def $(ECO_ROUND_DIR)/$(TOP).gds --macros $(MACROS) \
	  2>&1 | tee $(ECO_ROUND_DIR)/gds.log); \
	python3 eco/record.py round $(ECO_ROUND_DIR) --base $(ECO_BUILD)/round1/start_cells.tsv \
	  --budget-pct $(ECO_BUDGET_PCT) --seconds $$(( $$(date +%s) - began ))
	rm -rf $(ECO_FINAL)
	mkdir -p $(ECO_FINAL)
	cp $(addprefix $(ECO_ROUND_DIR)/,$(TOP).odb $(TOP).def $(TOP).gds $(TOP).v record.txt) $(ECO_FINAL)/
	python3 eco/record.py table $$(ls $(ECO_BUILD)/round*/summary.tsv | sort -V) --output $(ECO_FINAL)/rounds.txt

# Rounds from the base until timing is met, each proved equal to the RTL
eco: $(ECO_FINAL)/$(TOP).def

$(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/$(TOP).v &: $(ECO_START) $(ECO_SCRIPTS)
	rm -rf $(ECO_BUILD)/round* $(ECO_FINAL)
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(ECO_MAKE) eco-round ECO_ROUND=$$round; \
	  $(ECO_MAKE) eco-equivalence ECO_LAYOUT=$(ECO_BUILD)/round$$round; \
	  if grep -q '^timing met *yes' $(ECO_BUILD)/round$$round/record.txt; then break; fi; \
	  if [ $$round -eq $(ECO_ROUNDS) ]; then echo "eco: timing not met after $$round rounds"; fi; \
	done

# Equivalence of a round's netlist with the frozen RTL
eco-equivalence: $(ECO_LAYOUT)/$(TOP).v
	$(call run_equivalence,$(ECO_LAYOUT)/$(TOP).v,$(ECO_LAYOUT)/equivalence)

# Sign-off of the ECO database at 115 MHz
eco-signoff: $(ECO_LAYOUT)/$(TOP).def $(ECO_LAYOUT)/$(TOP).gds
	signoff run $(ECO_SIGNOFF_CONFIG) -D layout=$(ECO_LAYOUT) $(SIGNOFF_FLAGS)

clean-eco:
	rm -rf $(ECO_BUILD)

# Trial of the stage: one round at a period where the base misses setup on logic within the repair's reach, in its
# own folder, then the budget check on a copy of its record with a budget below the round's count
ECO_TRIAL_BUILD := build/eco_trial
ECO_TRIAL_PERIOD ?= 7.0
ECO_TRIAL_BUDGET_PCT ?= 0.5

.PHONY: eco-trial
eco-trial: $(ECO_START) $(ECO_SCRIPTS)
	rm -rf $(ECO_TRIAL_BUILD)
	$(ECO_MAKE) eco ECO_BUILD=$(ECO_TRIAL_BUILD) ECO_PERIOD=$(ECO_TRIAL_PERIOD) ECO_ROUNDS=1
	test -f $(ECO_TRIAL_BUILD)/round1/summary.tsv
	cp -r $(ECO_TRIAL_BUILD)/round1 $(ECO_TRIAL_BUILD)/budget_check
	rm -f $(ECO_TRIAL_BUILD)/budget_check/summary.tsv
	if python3 eco/record.py round $(ECO_TRIAL_BUILD)/budget_check --base $(ECO_TRIAL_BUILD)/round1/start_cells.tsv \
	  --budget-pct $(ECO_TRIAL_BUDGET_PCT) > $(ECO_TRIAL_BUILD)/budget_check.log; then \
	  echo "eco trial: the budget check passed a budget of $(ECO_TRIAL_BUDGET_PCT)%, below the round's count"; exit 1; \
	fi
	grep "^FAIL: .* over the budget" $(ECO_TRIAL_BUILD)/budget_check.log
	echo "eco trial: the budget check failed on a budget of $(ECO_TRIAL_BUDGET_PCT)%, as it must"
