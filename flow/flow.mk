# ==============================================================================
# flow.mk : physical flow targets of the slice
# ==============================================================================
FLOW_REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

SLICE_WORK    ?= $(FLOW_REPOSITORY)/build/flow_slice
SLICE_CPUS    ?= 0-7
SLICE_THREADS ?= 8
SLICE_CONFIG  := $(FLOW_REPOSITORY)/flow/amo_slice/config.mk
SLICE_RESULTS  = $(SLICE_WORK)/results/asap7/amo_slice/base
SLICE_REPORTS  = $(SLICE_WORK)/reports/asap7/amo_slice/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin; SDF and ICG cells come only from the scan
# swap and the clock gate wrapper.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = mkdir -p $(SLICE_WORK) && cd $(SLICE_WORK) && \
  taskset -c $(SLICE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
    NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)'

# The check scripts run in the flow's environment but need no cell list.
SLICE_RUN = taskset -c $(SLICE_CPUS) $(MAKE) --no-print-directory -C $(SLICE_WORK) \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(SLICE_THREADS) run

.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-scan slice-cts \
        slice-grt slice-route slice-final slice-ci slice-check-floorplan \
        slice-check-cases slice-early slice-timing slice-congestion \
        slice-stage-timing slice-clock slice-signoff \
        slice-picture slice-routed-picture slice-clean

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
slice-synth:
	$(SLICE_ORFS) synth
	@sed -n '/design hierarchy/,$$p' $(SLICE_REPORTS)/synth_stat.txt | \
	  awk '$$3 == "amo_slice" {print "amo_slice synthesized: " $$1 " cells, " $$2 " um2"; exit}'

slice-floorplan: slice-synth
	$(SLICE_ORFS) floorplan

slice-gp: slice-floorplan
	$(SLICE_ORFS) 3_3_place_gp

# Placement ends with the scan stage, whose database the flow then reads as
# 3_place.odb.
slice-place: slice-floorplan
	$(SLICE_ORFS) $(SLICE_RESULTS)/3_5_place_dp.odb
	$(MAKE) --no-print-directory -C $(FLOW_REPOSITORY) slice-scan

SLICE_SCANNED = $(SLICE_RESULTS)/3_6_place_scan.odb

slice-scan: $(SLICE_SCANNED)

$(SLICE_SCANNED): $(SLICE_RESULTS)/3_5_place_dp.odb $(FLOW_REPOSITORY)/flow/lib/scan_stitch.tcl
	$(SLICE_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/lib/scan_stitch.tcl RUN_LOG_NAME_STEM=3_6_place_scan \
	  SCAN_INPUT_ODB=$< SCAN_OUTPUT_ODB=$@ \
	  SCAN_REPORT=$(SLICE_REPORTS)/scan_chains.rpt SCAN_ORDER=$(SLICE_REPORTS)/scan_chains.tsv
	cp $@ $(SLICE_RESULTS)/3_place.odb
	cp $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE_RESULTS)/3_place.sdc

slice-cts: slice-place
	$(SLICE_ORFS) cts

# Global routing alone, to judge a change before detailed routing.
slice-grt: slice-cts
	$(SLICE_ORFS) $(SLICE_RESULTS)/5_1_grt.odb

# The trunk is routed alone on the global route database, in a session of
# its own, and held while detailed routing routes the rest.
slice-route: slice-cts
	$(SLICE_ORFS) $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/amo_slice/trunk_first.tcl RUN_LOG_NAME_STEM=5_1_trunk \
	  TRUNK_ODB=$(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_ORFS) route

slice-final: slice-route
	$(SLICE_ORFS) finish

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# CI: global placement only, then the constraint, macro and supply checks and
# the floorplan rules that hold before legalization.
slice-ci: slice-gp
	$(SLICE_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/lib/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_checks CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_gp CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb \
	  CHECK_STAGE=global

slice-check-floorplan: slice-place
	$(SLICE_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(SLICE_RESULTS)/3_place.odb \
	  CHECK_STAGE=placed

# Each check must be seen to fail on its bad input in tests/cases.
slice-check-cases: slice-place
	ORFS_RUN='$(SLICE_RUN)' bash $(FLOW_REPOSITORY)/flow/lib/check_cases.sh \
	  $(FLOW_REPOSITORY)/scripts/check_floorplan.tcl $(FLOW_REPOSITORY)/tests/cases/floorplan \
	  $(SLICE_RESULTS)/3_place.odb placed $(SLICE_WORK)/cases/floorplan
	ORFS_RUN='$(SLICE_RUN)' bash $(FLOW_REPOSITORY)/flow/lib/check_cases.sh \
	  $(FLOW_REPOSITORY)/flow/lib/ci_checks.tcl $(FLOW_REPOSITORY)/tests/cases/ci \
	  $(SLICE_RESULTS)/3_3_place_gp.odb global $(SLICE_WORK)/cases/ci

slice-early: slice-place
	cd $(FLOW_REPOSITORY) && signoff run signoff/amo_slice.toml --early $(SLICE_RESULTS)/3_place.odb \
	  --out $(SLICE_WORK)/signoff_early

slice-timing:
	$(SLICE_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/lib/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing CHECK_ODB=$(SLICE_RESULTS)/3_place.odb \
	  CHECK_SDC=$(SLICE_RESULTS)/3_place.sdc > $(SLICE_REPORTS)/3_place_timing.rpt
	@grep -E "^(worst slack|tns)" $(SLICE_REPORTS)/3_place_timing.rpt

slice-congestion:
	$(SLICE_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/lib/congestion.tcl \
	  RUN_LOG_NAME_STEM=congestion CHECK_ODB=$(SLICE_RESULTS)/3_place.odb

# ------------------------------------------------------------------------------
# Reports on the clocked and routed stages
# ------------------------------------------------------------------------------
# SLICE_STAGE names the database. Placed and clocked stages are timed on
# placement estimates, global routing on its own, the final stage on its SPEF.
SLICE_STAGE      ?= 6_final
SLICE_STAGE_ODB   = $(SLICE_RESULTS)/$(SLICE_STAGE).odb
SLICE_PARASITICS  = $(if $(filter 3_% 4_%,$(SLICE_STAGE)),placement,$(if $(filter 5_%,$(SLICE_STAGE)),global_route,$(SLICE_RESULTS)/6_final.spef))
SLICE_STAGE_LOGS  = $(SLICE_WORK)/logs/asap7/amo_slice/base

slice-stage-timing:
	for mode in func shift; do for corner in slow fast; do \
	  $(SLICE_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/lib/stage_timing.tcl CHECK_LEVEL=amo_slice \
	    RUN_LOG_NAME_STEM=timing_$(SLICE_STAGE)_$${mode}_$${corner} CHECK_ODB=$(SLICE_STAGE_ODB) \
	    CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_PARASITICS=$(SLICE_PARASITICS) > /dev/null || exit 1; \
	done; done
	cat $(SLICE_STAGE_LOGS)/timing_$(SLICE_STAGE)_*.log | grep '^TIMING' | tee $(SLICE_REPORTS)/$(SLICE_STAGE)_timing.rpt

slice-clock:
	status=0; for corner in slow typical fast; do \
	  $(SLICE_RUN) RUN_SCRIPT=$(FLOW_REPOSITORY)/flow/lib/clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_$(SLICE_STAGE)_$$corner CHECK_ODB=$(SLICE_STAGE_ODB) CLOCK_CORNER=$$corner \
	    CHECK_SPEF=$(filter %.spef,$(SLICE_PARASITICS)) > /dev/null || status=1; \
	done; \
	cat $(SLICE_STAGE_LOGS)/clock_$(SLICE_STAGE)_*.log | grep '^CLOCK' | tee $(SLICE_REPORTS)/$(SLICE_STAGE)_clock.rpt; \
	exit $$status

# SLICE_SIGNOFF_ARGS=--record renews the slice's row of runs/signoff.csv. The run
# stays in build/signoff/amo_slice, where the top's check 'levels' reads it.
SLICE_SIGNOFF_ARGS ?=

slice-signoff:
	cd $(FLOW_REPOSITORY) && taskset -c $(SLICE_CPUS) signoff run signoff/amo_slice.toml -j $(SLICE_THREADS) \
	  $(SLICE_SIGNOFF_ARGS)

slice-picture:
	CHECK_ODB=$(SLICE_RESULTS)/3_place.odb PICTURE=$(SLICE_WORK)/amo_slice_placed.png \
	  QT_QPA_PLATFORM=offscreen taskset -c $(SLICE_CPUS) \
	  openroad -gui -no_splash $(FLOW_REPOSITORY)/flow/lib/picture.tcl > $(SLICE_WORK)/picture.log 2>&1

slice-routed-picture:
	CHECK_ODB=$(SLICE_FINAL_RESULTS)/6_final.odb PICTURE=$(SLICE_WORK)/amo_slice_routed.png PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen taskset -c $(SLICE_CPUS) \
	  openroad -gui -no_splash $(FLOW_REPOSITORY)/flow/lib/picture.tcl > $(SLICE_WORK)/routed_picture.log 2>&1

slice-clean:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects
