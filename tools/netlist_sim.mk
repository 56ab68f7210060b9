# Four-state netlist simulation

# Kit cell models with their primitives, and the macros' functional models
RESET_X_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(MACRO_MODELS)

# Run the reset bench on a netlist from an unknown state, once for each reset: $(1) netlist, $(2) folder
run_reset_x = mkdir -p $(2) && \
  { echo +define+FUNCTIONAL; printf -- '-v %s\n' $(RESET_X_MODELS); echo $(1); echo checks/reset_x_tb.sv; } > $(2)/files.f && \
  status=0 && \
  for reset in camera core ring; do \
    poppy sim -f $(2)/files.f --top reset_x_tb -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) \
      --build-threads $(CHECK_THREADS) --cache $(2)/cache +reset=$$reset || status=1; \
  done && \
  if [ $$status = 0 ]; then echo "RESET X PASS: camera, core and ring resets, each followed by all"; \
  else echo "RESET X FAIL"; fi && \
  exit $$status

.PHONY: check-reset-x selftest-reset-x

check-reset-x:
	@echo "reset x: $(CHECK_NETLIST)"
	$(call run_reset_x,$(CHECK_NETLIST),$(CHECKS_BUILD)/reset_x)

selftest-reset-x:
	$(call expect_failure,reset_x,$(call run_reset_x,tests/cases/checks/output_without_reset.v,$(CHECKS_BUILD)/selftest/reset_x),ring output unknown .* ring_out_sop x)
