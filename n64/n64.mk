# 64-site derivative
#
# The frozen RTL at ASSIGN_SIZE 64, from its own design file, laid out in its own outline by the flow's rules and the
# settings that flow/config.tcl gives the variant. Its pins keep the base's order, read from the base's floorplan.
# Include after the flow's rules.

N64_BUILD := build/n64
N64_NAME := $(TOP)-n64
N64_DESIGN := design-n64.json
N64_SIGNOFF_CONFIG := signoff/$(N64_NAME).toml
# The route stage writes final/; the route repair then reroutes the nets that the router's check on the written
# layout finds, in repaired/, which is the layout that sign-off judges
N64_ROUTED := $(N64_BUILD)/final
N64_FINAL := $(N64_BUILD)/repaired
N64_PIN_ORDER_DEF := $(BUILD)/floorplan/$(TOP).def
N64_CPUS ?= $(CPUS)
N64_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(N64_BUILD) DESIGN_FILE=$(N64_DESIGN) \
  FLOW_VARIANT=n64 FLOW_PIN_ORDER_DEF=$(N64_PIN_ORDER_DEF) CPUS=$(N64_CPUS)
N64_CHECKS = CHECK_NETLIST=$(N64_FINAL)/$(TOP).v CHECK_DEF=$(N64_FINAL)/$(TOP).def CHECK_GDS=$(N64_FINAL)/$(TOP).gds \
  CHECK_OUTLINE=$(N64_BUILD)/floorplan/outline.def CHECKS_BUILD=build/checks/n64

.PHONY: n64 n64-final n64-place n64-clock-tree n64-check-floorplan signoff-n64 signoff-n64-run clean-n64 \
  n64-picture

# The base's floorplan first, for its pin order; then the derivative's stages in its own folder
n64:
	$(MAKE) --no-print-directory floorplan
	$(N64_MAKE) n64-final

# Route repair on the derivative's routed database, then its GDS; made inside the derivative's build
n64-final: $(N64_FINAL)/$(TOP).gds

$(N64_FINAL)/$(TOP).def $(N64_FINAL)/$(TOP).v &: $(N64_BUILD)/route/$(TOP).odb flow/route_repair.tcl \
  flow/timing_report.tcl $(FLOW_COMMON)
	rm -rf $(N64_FINAL)
	mkdir -p $(N64_FINAL)
	export REPAIR_START=$(abspath $(N64_BUILD))/route/$(TOP).odb REPAIR_DIR=$(abspath $(N64_FINAL)); \
	$(call run_router,flow/route_repair.tcl,$(N64_FINAL)/route_repair.log)

$(N64_FINAL)/$(TOP).gds: $(N64_FINAL)/$(TOP).def flow/gds.py
	$(call timed,gds,python3 flow/gds.py $< $@ --macros $(MACROS) 2>&1 | tee $(dir $@)gds.log)

# Stages on their own, to judge the derivative at placement and after the tree
n64-place:
	$(MAKE) --no-print-directory floorplan
	$(N64_MAKE) place

n64-clock-tree:
	$(MAKE) --no-print-directory floorplan
	$(N64_MAKE) clock-tree

# Floorplan and scan targets on the derivative's placed design
n64-check-floorplan:
	$(MAKE) --no-print-directory floorplan
	$(N64_MAKE) check-floorplan

clean-n64:
	rm -rf $(N64_BUILD)

# Continuous integration of the derivative: the bench, mutants and coverage at 64 sites; synthesis through global
# placement with the flow's checks; equivalence of that netlist; sign-off's early check on the placed DEF; and the
# floorplan check on the derivative's placed design
.PHONY: ci-n64-signoff ci-n64-flow ci-n64-equivalence ci-n64-early ci-n64-floorplan
ci-n64-signoff:
	signoff run $(N64_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-n64

ci-n64-flow:
	$(MAKE) --no-print-directory floorplan
	$(N64_MAKE) ci-flow

ci-n64-equivalence:
	$(MAKE) --no-print-directory floorplan
	$(N64_MAKE) ci-equivalence

ci-n64-early:
	$(MAKE) --no-print-directory floorplan
	$(N64_MAKE) scan-stitch
	signoff run $(N64_SIGNOFF_CONFIG) --early $(N64_BUILD)/scan/$(TOP).def --out build/signoff/early-n64

ci-n64-floorplan:
	$(MAKE) --no-print-directory floorplan
	$(N64_MAKE) check-floorplan

# Whole sign-off of the derivative and the own checks on its database; the layout is built first when asked alone
signoff-n64:
	$(MAKE) --no-print-directory clean-n64
	$(MAKE) --no-print-directory n64
	$(MAKE) --no-print-directory signoff-n64-run

signoff-n64-run:
	status=0; \
	taskset -c $(N64_CPUS) signoff run $(N64_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks $(N64_CHECKS) || status=1; \
	$(N64_MAKE) check-floorplan || status=1; \
	exit $$status

# Picture of the derivative's final layout, as committed in runs/layout_n64.png
n64-picture:
	test -f $(N64_FINAL)/$(TOP).def || { echo "n64 picture: $(N64_FINAL)/$(TOP).def is missing, run make n64"; exit 1; }
	mkdir -p $(N64_BUILD)/picture
	PICTURE_WIDTH=770 PICTURE_DEF=$(N64_FINAL)/$(TOP).def PICTURE_PNG=$(N64_BUILD)/picture/layout.png \
	  QT_QPA_PLATFORM=offscreen $(FLOW_ENV) openroad -exit flow/picture.tcl 2>&1 | tee $(N64_BUILD)/picture/picture.log
