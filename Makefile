# ==============================================================================
# Makefile : build, test and sign-off of Marshland-AMO
# ==============================================================================
SHELL    := /bin/bash
AMO_ROOT := $(abspath .)
BUILD    := $(AMO_ROOT)/build
SIGNOFF_CORES ?= 4

include flow/flow.mk
include flow/top.mk
include model/model.mk
include scripts/checks.mk

.PHONY: ci ci-function ci-flow bench-top bench-slice early-top signoff handoff

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The README's test command. Function checks at both levels, the slice through
# global placement with its floorplan rules, and early sign-off on every level.
# The function checks run beside the flow, which itself runs one stage at a
# time because the ORFS makefile is not safe under a parallel make.
ci: ci-function ci-flow

ci-function:
	$(MAKE) -j 2 bench-top bench-slice

ci-flow:
	$(MAKE) -j 1 slice-ci early-slice-gp early-top

bench-top:
	signoff run signoff/amo_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci_top_function

bench-slice:
	signoff run signoff/amo_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci_slice_function

early-slice-gp: slice-gp
	signoff run signoff/amo_slice.toml -j $(SIGNOFF_CORES) --early $(SLICE_RESULTS)/3_3_place_gp.odb \
	  --out $(BUILD)/signoff/ci_slice_early

early-top: top-synth
	signoff run signoff/amo_top.toml -j $(SIGNOFF_CORES) --early $(TOP_SYNTH_NETLIST) \
	  --out $(BUILD)/signoff/ci_top_early

# ------------------------------------------------------------------------------
# Whole build and sign-off
# ------------------------------------------------------------------------------
# Every level from the sources to GDS, the top on the routed slice's views,
# then sign-off of each level, the project's own checks and the hand-off
# views. Each step runs to its end and the target fails if any failed.
signoff:
	$(MAKE) slice-final
	$(MAKE) slice-abstract
	$(MAKE) top-final
	@failed=""; \
	for step in slice-signoff top-signoff checks handoff; do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# GDS, LEF, Liberty for each corner, netlist, SPEF and constraints of each
# level, with the rule and power reports, in build/handoff.
HANDOFF = $(BUILD)/handoff

handoff: slice-abstract top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/amo_slice $(HANDOFF)/amo_top
	cp $(addprefix $(SLICE_RESULTS)/6_final.,gds v spef) $(HANDOFF)/amo_slice/
	cp $(SLICE_VIEWS)/amo_slice.lef $(SLICE_VIEWS)/amo_slice_*.lib $(HANDOFF)/amo_slice/
	cp constraints/amo_slice_*.sdc $(HANDOFF)/amo_slice/
	cp $(addprefix $(TOP_RESULTS)/6_final.,gds v spef) $(HANDOFF)/amo_top/
	cp $(TOP_VIEWS)/amo_top.lef $(TOP_VIEWS)/amo_top_*.lib $(HANDOFF)/amo_top/
	cp constraints/amo_top_*.sdc $(HANDOFF)/amo_top/
	cp $(CHECK_WORK)/rules_slice.log $(CHECK_WORK)/rules_top.log $(CHECK_WORK)/power_ratio.log $(HANDOFF)/
	cd $(HANDOFF) && for level in amo_slice amo_top; do \
	  for name in $$level/6_final.*; do mv $$name $$level/$$level.$${name##*.}; done; \
	done
	@find $(HANDOFF) -type f | sort
