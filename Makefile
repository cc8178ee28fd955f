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

.PHONY: ci ci-function ci-flow bench-top bench-slice early-top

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
	signoff run signoff/amo_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants \
	  --out $(BUILD)/signoff/ci_top_function

bench-slice:
	signoff run signoff/amo_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants \
	  --out $(BUILD)/signoff/ci_slice_function

early-slice-gp: slice-gp
	signoff run signoff/amo_slice.toml -j $(SIGNOFF_CORES) --early $(SLICE_RESULTS)/3_3_place_gp.odb \
	  --out $(BUILD)/signoff/ci_slice_early

early-top: top-synth
	signoff run signoff/amo_top.toml -j $(SIGNOFF_CORES) --early $(TOP_SYNTH_NETLIST) \
	  --out $(BUILD)/signoff/ci_top_early
