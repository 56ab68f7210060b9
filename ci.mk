# Continuous integration

SIGNOFF_CONFIG := signoff/ora_top.toml
CI_STEPS := ci-model ci-signoff ci-unit ci-flow ci-equivalence equivalence-selftest ci-early check-floorplan check-floorplan-mutants \
  hold-check-selftest \
  ci-n64-signoff ci-n64-flow ci-n64-equivalence ci-n64-early ci-n64-floorplan

.PHONY: ci ci-model ci-signoff ci-unit ci-early

# Run every step, then count them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model and optimality check
ci-model:
	python3 model/test_model.py
	python3 model/check_optimal.py
	python3 model/check_optimal.py --self-test

# Unit benches of the solver, front end, control plane and move emitter
include tests/unit/unit.mk

ci-unit: unit-benches

# Lock, design, bench, mutants and coverage by the sign-off command
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# Constraints and taps on the placed design of the CI flow
ci-early: $(SCAN_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/scan/$(TOP).def --out build/signoff/early
