# ==============================================================================
# checks.mk : the project's own checks and their bad inputs
# ==============================================================================
CHECK_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_WORK    ?= $(CHECK_ROOT)/build/scripts
CHECK_CPUS    ?= 11-14
CHECK_THREADS ?= 4
CHECK_PYTHON  ?= python3

# ------------------------------------------------------------------------------
# Databases and netlists
# ------------------------------------------------------------------------------
# The latest stage of each level is checked unless a path is given. The
# final database of a level is the output of its ECO stage. Checks that need
# the routed database fail on an earlier one.
CHECK_SLICE_RESULTS ?= $(or $(SLICE_RESULTS),$(CHECK_ROOT)/build/flow_slice/results/asap7/amo_slice/base)
CHECK_SLICE_REPORTS ?= $(or $(SLICE_REPORTS),$(CHECK_ROOT)/build/flow_slice/reports/asap7/amo_slice/base)
CHECK_TOP_RESULTS   ?= $(or $(TOP_RESULTS),$(CHECK_ROOT)/build/flow_top/results/asap7/amo_top/base)
CHECK_SLICE_FINAL   ?= $(or $(SLICE_FINAL_RESULTS),$(CHECK_ROOT)/build/flow_slice/results/asap7/amo_slice/eco)
CHECK_TOP_FINAL     ?= $(or $(TOP_FINAL_RESULTS),$(CHECK_ROOT)/build/flow_top/results/asap7/amo_top/eco)
CHECK_SLICE_VIEWS   ?= $(or $(SLICE_VIEWS),$(CHECK_ROOT)/build/flow_top/slice_views)

check_latest = $(lastword $(wildcard $(addprefix $(1)/,3_place.odb 4_cts.odb 5_route.odb) $(2)/6_final.odb))

SLICE_ODB           ?= $(call check_latest,$(CHECK_SLICE_RESULTS),$(CHECK_SLICE_FINAL))
TOP_ODB             ?= $(call check_latest,$(CHECK_TOP_RESULTS),$(CHECK_TOP_FINAL))
SLICE_PLACED_ODB    ?= $(CHECK_SLICE_RESULTS)/3_place.odb
TOP_PLACED_ODB      ?= $(CHECK_TOP_RESULTS)/3_place.odb
SLICE_FINAL_ODB     ?= $(CHECK_SLICE_FINAL)/6_final.odb
TOP_FINAL_ODB       ?= $(CHECK_TOP_FINAL)/6_final.odb
SLICE_NETLIST       ?= $(firstword $(wildcard $(CHECK_SLICE_FINAL)/6_final.v) $(CHECK_SLICE_RESULTS)/1_2_yosys.v)
TOP_NETLIST         ?= $(firstword $(wildcard $(CHECK_TOP_FINAL)/6_final.v) $(CHECK_TOP_RESULTS)/1_2_yosys.v)
SLICE_FINAL_NETLIST ?= $(CHECK_SLICE_FINAL)/6_final.v
TOP_FINAL_NETLIST   ?= $(CHECK_TOP_FINAL)/6_final.v
SLICE_FINAL_SPEF    ?= $(CHECK_SLICE_FINAL)/6_final.spef
TOP_FINAL_SPEF      ?= $(CHECK_TOP_FINAL)/6_final.spef
SLICE_CHAIN_REPORT  ?= $(CHECK_SLICE_REPORTS)/scan_chains.rpt

SLICE_FUNC_SDC      ?= $(CHECK_ROOT)/constraints/amo_slice_func.sdc
TOP_FUNC_SDC        ?= $(CHECK_ROOT)/constraints/amo_top_func.sdc
TOP_SHIFT_SDC       ?= $(CHECK_ROOT)/constraints/amo_top_shift.sdc
SLICE_MACRO_LEFS    ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# ------------------------------------------------------------------------------
# Runners
# ------------------------------------------------------------------------------
# OpenROAD scripts run through ORFS 'make run' with each level's setup, in
# work folders of their own.
CHECK_SLICE_RUN = taskset -c $(CHECK_CPUS) $(MAKE) --no-print-directory -C $(CHECK_WORK)/slice \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CHECK_ROOT)/flow/amo_slice/config.mk \
  WORK_HOME=$(CHECK_WORK)/slice NUM_CORES=$(CHECK_THREADS) run
CHECK_TOP_RUN = taskset -c $(CHECK_CPUS) $(MAKE) --no-print-directory -C $(CHECK_WORK)/top \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CHECK_ROOT)/flow/amo_top/config.mk \
  WORK_HOME=$(CHECK_WORK)/top NUM_CORES=$(CHECK_THREADS) SLICE_VIEWS=$(CHECK_SLICE_VIEWS) run
CHECK_SCRIPTS = $(CHECK_ROOT)/scripts

# A step prints its result lines and keeps its log. A step that stops
# without a verdict still prints a failed line.
#   $(call check_step,NAME,LOG,COMMAND)
check_step = $(3) > $(2) 2>&1; status=$$?; grep -h '^CHECK' $(2); \
  if [ $$status -ne 0 ] && ! grep -q '^CHECK .*: FAIL' $(2); then \
    echo "CHECK $(1): FAIL exit $$status, see $(2) (a verdict)"; fi; \
  [ $$status -eq 0 ]

# A bad input passes when the step fails with the expected item.
#   $(call check_case,ITEM,LOG,COMMAND), ITEM an extended regular expression
check_case = $(3) > $(2) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -Eq '^CHECK ($(1)): FAIL' $(2); then \
    echo "CASE $(1): failed as it must"; grep -Eh '^CHECK ($(1)): FAIL' $(2) | cut -c1-200; \
  else echo "CASE $(1): did not fail (exit $$status), see $(2)"; false; fi

CHECK_TARGETS = check-fourstate check-slvt check-gating check-utilization check-rules \
                check-clock-tree check-power-ratio check-scan-shift check-flat-timing

.PHONY: checks check-cases $(CHECK_TARGETS)

$(CHECK_WORK)/slice $(CHECK_WORK)/top $(CHECK_WORK)/cases:
	mkdir -p $@

# Every check, each to its end, then one verdict
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST))) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------
check-fourstate:
	@cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/fourstate.py --work $(CHECK_WORK)/fourstate

# ------------------------------------------------------------------------------
# SLVT share and clock gating, per level and for the block
# ------------------------------------------------------------------------------
check-slvt: | $(CHECK_WORK)/slice $(CHECK_WORK)/top
	@failed=0; \
	$(call check_step,slvt/amo_slice,$(CHECK_WORK)/slvt_slice.log,$(CHECK_SLICE_RUN) \
	  RUN_SCRIPT=$(CHECK_SCRIPTS)/check_slvt.tcl RUN_LOG_NAME_STEM=slvt \
	  CHECK_LEVEL=amo_slice CHECK_ODB=$(SLICE_ODB)) || failed=1; \
	$(call check_step,slvt/amo_top,$(CHECK_WORK)/slvt_top.log,$(CHECK_TOP_RUN) \
	  RUN_SCRIPT=$(CHECK_SCRIPTS)/check_slvt.tcl RUN_LOG_NAME_STEM=slvt \
	  CHECK_LEVEL=amo_top CHECK_ODB=$(TOP_ODB)) || failed=1; \
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_block.py slvt --most 32 \
	  --slice-log $(CHECK_WORK)/slvt_slice.log --top-log $(CHECK_WORK)/slvt_top.log \
	  > $(CHECK_WORK)/slvt_block.log 2>&1 || failed=1; \
	cat $(CHECK_WORK)/slvt_block.log; \
	exit $$failed

check-gating: | $(CHECK_WORK)/slice $(CHECK_WORK)/top
	@failed=0; \
	$(call check_step,gating/amo_slice,$(CHECK_WORK)/gating_slice.log,$(CHECK_SLICE_RUN) \
	  RUN_SCRIPT=$(CHECK_SCRIPTS)/check_gating.tcl RUN_LOG_NAME_STEM=gating \
	  CHECK_LEVEL=amo_slice CHECK_NETLIST=$(SLICE_NETLIST)) || failed=1; \
	$(call check_step,gating/amo_top,$(CHECK_WORK)/gating_top.log,$(CHECK_TOP_RUN) \
	  RUN_SCRIPT=$(CHECK_SCRIPTS)/check_gating.tcl RUN_LOG_NAME_STEM=gating \
	  CHECK_LEVEL=amo_top CHECK_NETLIST=$(TOP_NETLIST)) || failed=1; \
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_block.py gating --least 90 \
	  --slice-log $(CHECK_WORK)/gating_slice.log --top-log $(CHECK_WORK)/gating_top.log \
	  > $(CHECK_WORK)/gating_block.log 2>&1 || failed=1; \
	cat $(CHECK_WORK)/gating_block.log; \
	exit $$failed

# ------------------------------------------------------------------------------
# Floorplan targets and the rule report
# ------------------------------------------------------------------------------
check-utilization: | $(CHECK_WORK)/slice $(CHECK_WORK)/top
	@failed=0; \
	$(call check_step,utilization/amo_slice,$(CHECK_WORK)/utilization_slice.log,$(CHECK_SLICE_RUN) \
	  RUN_SCRIPT=$(CHECK_SCRIPTS)/check_utilization.tcl RUN_LOG_NAME_STEM=utilization \
	  CHECK_LEVEL=amo_slice CHECK_ODB=$(SLICE_ODB)) || failed=1; \
	$(call check_step,utilization/amo_top,$(CHECK_WORK)/utilization_top.log,$(CHECK_TOP_RUN) \
	  RUN_SCRIPT=$(CHECK_SCRIPTS)/check_utilization.tcl RUN_LOG_NAME_STEM=utilization \
	  CHECK_LEVEL=amo_top CHECK_ODB=$(TOP_ODB)) || failed=1; \
	exit $$failed

check-rules: | $(CHECK_WORK)/slice $(CHECK_WORK)/top
	@failed=0; \
	$(call check_step,rules/amo_slice,$(CHECK_WORK)/rules_slice.log,$(CHECK_SLICE_RUN) \
	  RUN_SCRIPT=$(CHECK_SCRIPTS)/check_rules.tcl RUN_LOG_NAME_STEM=rules \
	  CHECK_LEVEL=amo_slice CHECK_ODB=$(SLICE_ODB)) || failed=1; \
	$(call check_step,rules/amo_top,$(CHECK_WORK)/rules_top.log,$(CHECK_TOP_RUN) \
	  RUN_SCRIPT=$(CHECK_SCRIPTS)/check_rules.tcl RUN_LOG_NAME_STEM=rules \
	  CHECK_LEVEL=amo_top CHECK_ODB=$(TOP_ODB)) || failed=1; \
	exit $$failed

# ------------------------------------------------------------------------------
# Clock tree, at the slow and the fast corner
# ------------------------------------------------------------------------------
# Each level alone. The block's figures come from the flat timing run.
check-clock-tree: | $(CHECK_WORK)/slice $(CHECK_WORK)/top
	@failed=0; \
	for corner in slow fast; do \
	  $(call check_step,clock_tree/amo_slice/$$corner,$(CHECK_WORK)/clock_tree_slice_$$corner.log,$(CHECK_SLICE_RUN) \
	    RUN_SCRIPT=$(CHECK_SCRIPTS)/check_clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$$corner \
	    CHECK_LEVEL=amo_slice CHECK_CORNER=$$corner CHECK_ODB=$(SLICE_ODB) CHECK_FUNC_SDC=$(SLICE_FUNC_SDC)) || failed=1; \
	  $(call check_step,clock_tree/amo_top/$$corner,$(CHECK_WORK)/clock_tree_top_$$corner.log,$(CHECK_TOP_RUN) \
	    RUN_SCRIPT=$(CHECK_SCRIPTS)/check_clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$$corner \
	    CHECK_LEVEL=amo_top CHECK_CORNER=$$corner CHECK_ODB=$(TOP_ODB) CHECK_FUNC_SDC=$(TOP_FUNC_SDC)) || failed=1; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Idle over full-load power, from sign-off's own power check
# ------------------------------------------------------------------------------
check-power-ratio:
	@set -o pipefail; mkdir -p $(CHECK_WORK); cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/power_ratio.py \
	  --slice-odb $(SLICE_FINAL_ODB) --top-odb $(TOP_FINAL_ODB) \
	  --jobs $(CHECK_THREADS) --work $(CHECK_WORK)/power | tee $(CHECK_WORK)/power_ratio.log

# ------------------------------------------------------------------------------
# Scan shift through every chain of each level's final netlist
# ------------------------------------------------------------------------------
check-scan-shift:
	@failed=0; \
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/scan_shift.py --level amo_slice \
	  --netlist $(SLICE_FINAL_NETLIST) --report $(SLICE_CHAIN_REPORT) \
	  --work $(CHECK_WORK)/scan_shift/amo_slice || failed=1; \
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/scan_shift.py --level amo_top \
	  --netlist $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) \
	  --work $(CHECK_WORK)/scan_shift/amo_top || failed=1; \
	exit $$failed

# ------------------------------------------------------------------------------
# Flat timing across the hierarchy
# ------------------------------------------------------------------------------
# Both levels' SPEF are merged into one flat file first, in which each net
# across a slice edge is whole.
CHECK_FLAT_SPEF = $(CHECK_WORK)/flat_timing.spef

#   $(call flat_spef,SLICE_SPEF,OUTPUT)
flat_spef = rm -f $(2) && $(CHECK_PYTHON) $(CHECK_SCRIPTS)/merge_spef.py \
  --top $(TOP_FINAL_SPEF) --block $(1) --output $(2)

# Each mode runs in a session of its own.
flat_session = $(CHECK_TOP_RUN) RUN_SCRIPT=$(CHECK_SCRIPTS)/check_flat_timing.tcl \
  CHECK_LEFS="$(SLICE_MACRO_LEFS)" CHECK_TOP_NETLIST=$(TOP_FINAL_NETLIST) CHECK_SLICE_NETLIST=$(SLICE_FINAL_NETLIST)

#   $(call flat_timing,CORNER,SDC,SPEF)
flat_timing       = $(flat_session) CHECK_CORNER=$(1) CHECK_MODE=func CHECK_FUNC_SDC=$(2) CHECK_SPEF=$(3)
#   $(call flat_timing_shift,CORNER,SDC,SPEF)
flat_timing_shift = $(flat_session) CHECK_CORNER=$(1) CHECK_MODE=shift CHECK_SHIFT_SDC=$(2) CHECK_SPEF=$(3)

check-flat-timing: | $(CHECK_WORK)/top
	@failed=0; \
	$(call check_step,flat_timing/spef,$(CHECK_WORK)/flat_timing_spef.log,\
	  $(call flat_spef,$(SLICE_FINAL_SPEF),$(CHECK_FLAT_SPEF))) || failed=1; \
	for corner in slow fast; do \
	  $(call check_step,flat_timing/$$corner,$(CHECK_WORK)/flat_timing_$$corner.log,\
	    $(call flat_timing,$$corner,$(TOP_FUNC_SDC),$(CHECK_FLAT_SPEF)) \
	    RUN_LOG_NAME_STEM=flat_timing_$$corner) || failed=1; \
	  $(call check_step,flat_timing/$$corner/shift,$(CHECK_WORK)/flat_timing_$${corner}_shift.log,\
	    $(call flat_timing_shift,$$corner,$(TOP_SHIFT_SDC),$(CHECK_FLAT_SPEF)) \
	    RUN_LOG_NAME_STEM=flat_timing_$${corner}_shift) || failed=1; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Bad inputs: each check must fail on its case in tests/cases
# ------------------------------------------------------------------------------
CHECK_CASES   = $(CHECK_ROOT)/tests/cases
CHECK_DAMAGE  = bash $(CHECK_ROOT)/flow/lib/check_cases.sh

check-cases: | $(CHECK_WORK)/slice $(CHECK_WORK)/top $(CHECK_WORK)/cases
	@failed=0; cases=$(CHECK_WORK)/cases; \
	cp $(CHECK_ROOT)/rtl/amo_rob.sv $$cases/amo_rob.sv && \
	  patch --quiet $$cases/amo_rob.sv $(CHECK_CASES)/fourstate/rob_payload_reset.patch || failed=1; \
	$(call check_case,fourstate/rsp0_won,$$cases/fourstate.log,cd $(CHECK_ROOT) && $(CHECK_PYTHON) \
	  scripts/fourstate.py --replace $$cases/amo_rob.sv --work $$cases/fourstate) || failed=1; \
	ORFS_RUN='$(CHECK_SLICE_RUN)' $(CHECK_DAMAGE) $(CHECK_SCRIPTS)/check_slvt.tcl \
	  $(CHECK_CASES)/slvt $(SLICE_ODB) any $$cases/slvt || failed=1; \
	ORFS_RUN='$(CHECK_SLICE_RUN)' $(CHECK_DAMAGE) $(CHECK_SCRIPTS)/check_gating.tcl \
	  $(CHECK_CASES)/gating $(SLICE_ODB) any $$cases/gating || failed=1; \
	ORFS_RUN='$(CHECK_SLICE_RUN)' $(CHECK_DAMAGE) $(CHECK_SCRIPTS)/check_utilization.tcl \
	  $(CHECK_CASES)/utilization/slice $(SLICE_ODB) any $$cases/utilization_slice || failed=1; \
	ORFS_RUN='$(CHECK_TOP_RUN)' $(CHECK_DAMAGE) $(CHECK_SCRIPTS)/check_utilization.tcl \
	  $(CHECK_CASES)/utilization/top $(TOP_ODB) any $$cases/utilization_top || failed=1; \
	ORFS_RUN='$(CHECK_SLICE_RUN)' $(CHECK_DAMAGE) $(CHECK_SCRIPTS)/check_rules.tcl \
	  $(CHECK_CASES)/rules/routed $(SLICE_ODB) any $$cases/rules_routed || failed=1; \
	ORFS_RUN='$(CHECK_SLICE_RUN)' $(CHECK_DAMAGE) $(CHECK_SCRIPTS)/check_rules.tcl \
	  $(CHECK_CASES)/rules/unrouted $(SLICE_PLACED_ODB) any $$cases/rules_unrouted || failed=1; \
	ORFS_RUN='$(CHECK_SLICE_RUN) CHECK_FUNC_SDC=$(SLICE_FUNC_SDC)' $(CHECK_DAMAGE) $(CHECK_SCRIPTS)/check_clock_tree.tcl \
	  $(CHECK_CASES)/clock_tree $(SLICE_PLACED_ODB) any $$cases/clock_tree || failed=1; \
	$(call check_case,power_ratio/config/amo_top,$$cases/power_ratio.log,cd $(CHECK_ROOT) && $(CHECK_PYTHON) \
	  scripts/power_ratio.py --top-config $(CHECK_CASES)/power_ratio/fixed_run.toml \
	  --slice-odb $(SLICE_FINAL_ODB) --top-odb $(TOP_FINAL_ODB) --work $$cases/power_ratio) || failed=1; \
	$(call check_case,scan_shift/scan_toy/chain1,$$cases/scan_shift.log,cd $(CHECK_ROOT) && $(CHECK_PYTHON) \
	  scripts/scan_shift.py --level scan_toy --netlist $(CHECK_CASES)/scan_shift/scan_toy.v \
	  --report $(CHECK_CASES)/scan_shift/scan_toy.rpt --work $$cases/scan_shift) || failed=1; \
	$(call check_step,flat_timing/spef,$$cases/flat_timing_spef.log,\
	  $(call flat_spef,$(SLICE_FINAL_SPEF),$$cases/flat_timing.spef)) || failed=1; \
	$(call check_case,flat_timing/slow(/setup)?,$$cases/flat_timing.log,\
	  $(call flat_timing,slow,$(CHECK_CASES)/flat_timing/tight_clock.sdc,$$cases/flat_timing.spef) \
	  RUN_LOG_NAME_STEM=case_flat_timing) || failed=1; \
	$(call check_case,flat_timing/slow/core_clk/skew,$$cases/flat_timing_skew.log,\
	  $(call flat_timing,slow,$(CHECK_CASES)/flat_timing/late_slices.sdc,$$cases/flat_timing.spef) \
	  RUN_LOG_NAME_STEM=case_flat_timing_skew) || failed=1; \
	$(call check_case,flat_timing/slow/func/slice_input_edge,$$cases/flat_timing_edge.log,\
	  $(call flat_timing,slow,$(CHECK_CASES)/flat_timing/loaded_slice_input.sdc,$$cases/flat_timing.spef) \
	  RUN_LOG_NAME_STEM=case_flat_timing_edge) || failed=1; \
	$(call check_case,flat_timing/slow/core_clk/top_skew,$$cases/flat_timing_top_skew.log,\
	  $(call flat_timing,slow,$(CHECK_CASES)/flat_timing/late_top_gate.sdc,$$cases/flat_timing.spef) \
	  RUN_LOG_NAME_STEM=case_flat_timing_top_skew) || failed=1; \
	$(call check_case,flat_timing/slow/shift/hold,$$cases/flat_timing_shift_hold.log,\
	  $(call flat_timing_shift,slow,$(CHECK_CASES)/flat_timing/early_scan_in.sdc,$$cases/flat_timing.spef) \
	  RUN_LOG_NAME_STEM=case_flat_timing_shift_hold) || failed=1; \
	$(call check_case,flat_timing/slow/shift/clocked,$$cases/flat_timing_clocked.log,\
	  $(call flat_timing_shift,slow,$(CHECK_CASES)/flat_timing/held_scan_gate.sdc,$$cases/flat_timing.spef) \
	  RUN_LOG_NAME_STEM=case_flat_timing_clocked) || failed=1; \
	awk -f $(CHECK_CASES)/flat_timing/slice_side_removed.awk $(SLICE_FINAL_SPEF) > $$cases/slice_side_removed.spef && \
	  $(call flat_spef,$$cases/slice_side_removed.spef,$$cases/flat_timing_damaged.spef) \
	  > $$cases/flat_timing_damaged_spef.log 2>&1 || failed=1; \
	rm -f $$cases/slice_side_removed.spef; \
	$(call check_case,flat_timing/slow/parasitics,$$cases/flat_timing_parasitics.log,\
	  $(call flat_timing,slow,$(TOP_FUNC_SDC),$$cases/flat_timing_damaged.spef) \
	  RUN_LOG_NAME_STEM=case_flat_timing_parasitics) || failed=1; \
	$(MAKE) --no-print-directory -C $(CHECK_ROOT) handoff-check-cases || failed=1; \
	if [ $$failed -ne 0 ]; then echo "CHECK CASES FAIL"; exit 1; fi; \
	echo "CHECK CASES PASS"
