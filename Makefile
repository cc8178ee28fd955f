# ==============================================================================
# Makefile : build, test and sign-off of Marshland-AMO
# ==============================================================================
SHELL    := /bin/bash
AMO_ROOT := $(abspath .)
BUILD    := $(AMO_ROOT)/build
SIGNOFF_CORES ?= 4

include flow/flow.mk
include flow/top.mk
include flow/eco.mk
include flow/handoff.mk
include model/model.mk
include scripts/checks.mk

.PHONY: ci ci-function ci-flow bench-top bench-slice early-top signoff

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
# Window search, outside CI
# ------------------------------------------------------------------------------
# Random loads on one slice, with the window's entries in use counted by the
# bench. The case builds the window at 16 entries, where the search must fail.
WINDOW_SEARCH_SEEDS ?= 400
WINDOW_SEARCH_JOBS  ?= 8

.PHONY: window-search window-search-case

window-search:
	scripts/window_search.sh $(BUILD)/window_search $(WINDOW_SEARCH_SEEDS) $(WINDOW_SEARCH_JOBS)

window-search-case:
	@if scripts/window_search.sh $(BUILD)/window_search_16 40 $(WINDOW_SEARCH_JOBS) 16; then \
	  echo "CASE window_search/depth_16: did not fail"; exit 1; \
	else echo "CASE window_search/depth_16: failed as it must"; fi

# ------------------------------------------------------------------------------
# Bench cases, outside CI
# ------------------------------------------------------------------------------
# Broken copies of the RTL, each with the run that must reject it and a
# text of its failure.
BENCH_CASES := lane1_waits_for_two_free

EXPECT_lane1_waits_for_two_free := acceptance counts of the ports drifted
RUN_lane1_waits_for_two_free    := +test=hot +seed=11 +period_ns=1.25

.PHONY: bench-cases $(BENCH_CASES:%=bench-case-%)

bench-cases: $(BENCH_CASES:%=bench-case-%)

$(BENCH_CASES:%=bench-case-%): bench-case-%:
	scripts/bench_case.sh $(BUILD)/bench_cases/$* tests/cases/bench/$*.patch \
	  "$(EXPECT_$*)" $(RUN_$*)

# ------------------------------------------------------------------------------
# Whole build and sign-off
# ------------------------------------------------------------------------------
# Every level from the sources to GDS and through its ECO stage, the top on
# the slice's final views, then sign-off of each level, the project's own
# checks and the hand-off views. The slice's sign-off runs beside the top's
# flow, and the own checks beside the top's sign-off, on separate cores. A
# failed build step stops the target; every check runs to its end.
SIGNOFF_SLICE_CPUS = 0-6
SIGNOFF_TOP_CPUS   = 7-14
SIGNOFF_CHECK_CPUS = 8-14

signoff:
	$(MAKE) slice-final
	$(MAKE) slice-eco
	@failed=""; \
	$(MAKE) -j 2 slice-signoff top-build SLICE_CPUS=$(SIGNOFF_SLICE_CPUS) SLICE_THREADS=7 \
	  TOP_CPUS=$(SIGNOFF_TOP_CPUS) || failed="$$failed slice-signoff/top-build"; \
	test -s $(TOP_ECO_RESULTS)/6_final.gds || { echo "MAKE SIGNOFF FAIL: no top GDS"; exit 1; }; \
	$(MAKE) -j 2 -k top-signoff signoff-checks TOP_CPUS=$(SIGNOFF_SLICE_CPUS) TOP_THREADS=7 \
	  CHECK_CPUS=$(SIGNOFF_CHECK_CPUS) || failed="$$failed top-signoff/checks"; \
	$(MAKE) handoff TOP_CPUS=$(SIGNOFF_SLICE_CPUS) || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"

# The ORFS makefile is not safe under a parallel make, so the branches that
# run beside each other call it one job at a time.
.PHONY: top-build signoff-checks
top-build:
	$(MAKE) -j 1 top-final
	$(MAKE) -j 1 top-eco

signoff-checks:
	$(MAKE) -j 1 checks
