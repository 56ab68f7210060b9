# Testbench in Verilator

BENCH_DIR := build/bench
BENCH_RUNS := workload worst_solve ingest resets_alone resets_min run_ends masking frame_errors regions ties ring mixed
BENCH_PERIOD_NS ?= 9.0909
BENCH_JOBS ?= 4

# RTL and macros as the design file lists them
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# Behavioural models of the kit's SRAM macros, and the clock-gate cell
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(addprefix $(SRAM_MODEL_DIR)/,$(addsuffix .v,$(BENCH_MACROS))) \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/models/sg13g2_slgcp_1.v
BENCH_SOURCES := $(BENCH_MODELS) $(BENCH_RTL) tb/ora_tb.sv
BENCH_INCLUDES := $(wildcard tb/*.svh)

BENCH_VERILATOR_FLAGS := --cc --main --exe --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module ora_tb --prefix Vbench -o bench -Itb -Irtl \
  --output-groups $(BENCH_JOBS) --output-split-cfuncs 1000

.PHONY: bench bench-build bench-clean $(addprefix bench-,$(BENCH_RUNS))

# Build the bench
bench-build: $(BENCH_DIR)/obj/bench

$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1)
	$(MAKE) -s -C $(BENCH_DIR)/obj -f Vbench.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(BENCH_DIR)/compile.log 2>&1 || (tail -20 $(BENCH_DIR)/compile.log; exit 1)

# One run: its log, and its verdict and CPU time on one line
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_DIR)/obj/bench
	@$(BENCH_DIR)/obj/bench +verilator+seed+1 +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$*.log | tail -1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_DIR)/$*.log); \
	  printf '%-14s %-64.64s %7s s\n' $* "$${verdict:-no verdict}" "$${seconds:-0}" | tee $(BENCH_DIR)/$*.verdict

# Every run, then the total time; fails unless every run passed
bench: $(addprefix bench-,$(BENCH_RUNS))
	@cat $(addprefix $(BENCH_DIR)/,$(addsuffix .verdict,$(BENCH_RUNS))) > $(BENCH_DIR)/summary.txt
	@awk '{ total += $$(NF-1) } END { printf "total CPU %.1f s\n", total }' $(BENCH_DIR)/summary.txt
	@! grep -v 'BENCH PASS' $(BENCH_DIR)/summary.txt

bench-clean:
	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/*.log $(BENCH_DIR)/*.verdict $(BENCH_DIR)/summary.txt
