# Unit testbenches

UNIT_DIR ?= build/unit
UNIT_BENCHES := control emit frontend solver skew ring
UNIT_JOBS ?= 4

# Run script of each bench, with its outputs in its own folder
unit_run_control = tests/unit/control/run.sh
unit_run_emit = tests/unit/emit/run.sh
unit_run_frontend = tests/unit/frontend/run.sh
unit_run_solver = python3 tests/unit/solver/run_solver_bench.py --build $(abspath $(UNIT_DIR))/solver
unit_run_skew = tests/unit/skew/run.sh
unit_run_ring = tests/unit/ring/run.sh

.PHONY: unit-benches $(addprefix unit-,$(UNIT_BENCHES))

# One bench: its log, its progress with the bench's name in front, and its verdict and wall time on one line
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT_DIR)
	@rm -f $(UNIT_DIR)/$*.verdict
	@echo "unit: $* bench"
	@set -o pipefail; start=$$(date +%s); \
	if UNIT_OUT=$(abspath $(UNIT_DIR))/$* UNIT_JOBS=$(UNIT_JOBS) $(unit_run_$*) 2>&1 \
	    | tee $(UNIT_DIR)/$*.log | sed -u 's/^/  $*: /'; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-10s %s in %d s, log %s\n' $* $$verdict $$(( $$(date +%s) - start )) $(UNIT_DIR)/$*.log \
	  | tee $(UNIT_DIR)/$*.verdict; \
	test $$verdict = PASS

# Every bench, even after a failure, then the verdicts; fails unless every bench passed
unit-benches:
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) unit-$$bench || failed=$$((failed + 1)); \
	done; \
	echo "unit benches:"; \
	for bench in $(UNIT_BENCHES); do \
	  cat $(UNIT_DIR)/$$bench.verdict 2>/dev/null || echo "$$bench no verdict"; \
	done | tee $(UNIT_DIR)/summary.txt; \
	echo "$$failed of $(words $(UNIT_BENCHES)) unit benches failed"; \
	test $$failed -eq 0
