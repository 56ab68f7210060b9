# Testbench runs in Poppy, the four-state simulator

ifndef BENCH_SOURCES
include tb/bench.mk
endif

POPPY_DIR := $(BENCH_DIR)/poppy
POPPY_FLAGS ?=

.PHONY: poppy-bench $(addprefix poppy-bench-,$(BENCH_RUNS))

# Source list: the kit's SRAM models need FUNCTIONAL and a time scale
$(POPPY_DIR)/files.f: $(BENCH_SOURCES) $(BENCH_INCLUDES) design.json
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' +define+FUNCTIONAL +incdir+tb +incdir+rtl '--timescale 1ns/1ps' $(BENCH_SOURCES) > $@

# One run: its log, and its verdict and CPU time on one line
$(addprefix poppy-bench-,$(BENCH_RUNS)): poppy-bench-%: $(POPPY_DIR)/files.f
	@start=$$(date +%s.%N); \
	  poppy sim -f $(POPPY_DIR)/files.f --top ora_tb $(POPPY_FLAGS) +test=$* +period_ns=$(BENCH_PERIOD_NS) \
	    > $(POPPY_DIR)/$*.log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(POPPY_DIR)/$*.log | tail -1); \
	  [ $$code -eq 0 ] || verdict="exit $$code: $${verdict:-no verdict}"; \
	  printf '%-14s %-64.64s %7.1f s\n' $* "$${verdict:-no verdict}" "$$seconds" | tee $(POPPY_DIR)/$*.verdict

# Every run; fails unless every run passed
poppy-bench: $(addprefix poppy-bench-,$(BENCH_RUNS))
	@cat $(addprefix $(POPPY_DIR)/,$(addsuffix .verdict,$(BENCH_RUNS))) > $(POPPY_DIR)/summary.txt
	@! grep -v 'BENCH PASS' $(POPPY_DIR)/summary.txt
