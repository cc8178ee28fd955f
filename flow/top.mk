# ==============================================================================
# top.mk : physical flow targets of the top level
# ==============================================================================
AMO_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

TOP_WORK    ?= $(AMO_ROOT)/build/flow_top
TOP_CPUS    ?= 4-11
TOP_THREADS ?= 8
TOP_CONFIG  := $(AMO_ROOT)/flow/amo_top/config.mk
TOP_RESULTS  = $(TOP_WORK)/results/asap7/amo_top/base
TOP_REPORTS  = $(TOP_WORK)/reports/asap7/amo_top/base
TOP_LOGS     = $(TOP_WORK)/logs/asap7/amo_top/base

# The slice's final database is the output of its ECO stage (flow/eco.mk).
SLICE_FINAL_RESULTS = $(SLICE_WORK)/results/asap7/amo_slice/eco
SLICE_VIEW_ODB     ?= $(SLICE_FINAL_RESULTS)/6_final.odb
SLICE_VIEWS      ?= $(TOP_WORK)/slice_views

TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED        = $(TOP_RESULTS)/3_place.odb

# Same cell restrictions as the slice, for the same reasons.
TOP_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = mkdir -p $(TOP_WORK) && cd $(TOP_WORK) && \
  taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
    NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' SLICE_VIEWS=$(SLICE_VIEWS)

TOP_RUN = $(TOP_ORFS) run

# ------------------------------------------------------------------------------
# Slice views
# ------------------------------------------------------------------------------
# The top reads the slice as a LEF abstract and one Liberty model per corner,
# taken from the slice's placed or later database.
SLICE_VIEW_FILES  = $(SLICE_VIEWS)/amo_slice.lef $(SLICE_VIEWS)/outline.mk \
                    $(foreach corner,slow typical fast,$(SLICE_VIEWS)/amo_slice_$(corner).lib)
TOP_STRIP_WIDTH   = 25.0

# The input edge budgets, which both levels' Liberty views carry as limits.
VIEW_LIMIT_FILES  = $(AMO_ROOT)/constraints/input_edge.tcl $(AMO_ROOT)/flow/lib/liberty_limits.tcl

$(SLICE_VIEWS)/amo_slice.lef: $(SLICE_VIEW_ODB) $(AMO_ROOT)/flow/amo_top/slice_views.tcl
	$(TOP_RUN) RUN_SCRIPT=$(AMO_ROOT)/flow/amo_top/slice_views.tcl RUN_LOG_NAME_STEM=slice_views_lef \
	  SLICE_VIEW=lef SLICE_ODB=$(SLICE_VIEW_ODB)

$(SLICE_VIEWS)/amo_slice_%.lib: $(SLICE_VIEW_ODB) $(AMO_ROOT)/flow/amo_top/slice_views.tcl \
                                $(AMO_ROOT)/flow/amo_top/slice_views.sdc $(VIEW_LIMIT_FILES)
	$(TOP_RUN) RUN_SCRIPT=$(AMO_ROOT)/flow/amo_top/slice_views.tcl RUN_LOG_NAME_STEM=slice_views_$* \
	  SLICE_VIEW=$* SLICE_ODB=$(SLICE_VIEW_ODB)

$(SLICE_VIEWS)/outline.mk: $(SLICE_VIEWS)/amo_slice.lef $(AMO_ROOT)/flow/amo_top/outline.tcl
	tclsh $(AMO_ROOT)/flow/amo_top/outline.tcl $< $(TOP_STRIP_WIDTH) $@

.PHONY: slice-abstract top-synth top-floorplan top-gp top-place top-cts top-grt top-route \
        top-final top-ci top-early top-early-placed top-timing top-congestion top-bumps \
        top-stage-timing top-picture top-routed-picture top-signoff top-views top-clean

slice-abstract: $(SLICE_VIEW_FILES)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# The top's own cells leave out the four slices and the two ROB SRAMs.
top-synth:
	$(TOP_ORFS) $(TOP_SYNTH_NETLIST)
	@sed -n '/design hierarchy/,$$p' $(TOP_REPORTS)/synth_stat.txt | \
	  awk '$$3 == "amo_top" {print "amo_top synthesized: " $$1 - 6 " own cells, " $$2 " um2 with macros"; exit}'

top-floorplan: top-synth slice-abstract
	$(TOP_ORFS) floorplan

top-gp: top-floorplan
	$(TOP_ORFS) 3_3_place_gp

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

# Global routing alone, to judge a change before detailed routing.
top-grt: top-cts
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb

# The trunk is routed alone on the global route database, in a session of
# its own, and held while detailed routing routes the rest.
top-route: top-cts
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_RUN) RUN_SCRIPT=$(AMO_ROOT)/flow/amo_top/trunk_first.tcl RUN_LOG_NAME_STEM=5_1_trunk \
	  TRUNK_ODB=$(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish SLICE_GDS=$(SLICE_FINAL_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
top-ci: top-gp
	$(TOP_RUN) RUN_SCRIPT=$(AMO_ROOT)/flow/lib/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_checks CHECK_ODB=$(TOP_RESULTS)/3_3_place_gp.odb

top-early: top-synth
	cd $(AMO_ROOT) && taskset -c $(TOP_CPUS) signoff run signoff/amo_top.toml -j $(TOP_THREADS) \
	  --early $(TOP_SYNTH_NETLIST) --out $(TOP_WORK)/early_synth

top-early-placed: top-place
	cd $(AMO_ROOT) && taskset -c $(TOP_CPUS) signoff run signoff/amo_top.toml -j $(TOP_THREADS) \
	  --early $(TOP_PLACED) --out $(TOP_WORK)/early_placed

# Sign-off's view of the placed top: each mode's committed SDC with its case
# analysis, placement parasitics, ideal clocks.
top-timing: top-place
	$(TOP_RUN) RUN_SCRIPT=$(AMO_ROOT)/flow/lib/timing_report.tcl RUN_LOG_NAME_STEM=timing_func \
	  CHECK_ODB=$(TOP_PLACED) CHECK_LEVEL=amo_top CHECK_MODE=func
	$(TOP_RUN) RUN_SCRIPT=$(AMO_ROOT)/flow/lib/timing_report.tcl RUN_LOG_NAME_STEM=timing_shift \
	  CHECK_ODB=$(TOP_PLACED) CHECK_LEVEL=amo_top CHECK_MODE=shift
	@grep -h '^TIMING' $(TOP_LOGS)/timing_func.log $(TOP_LOGS)/timing_shift.log

top-congestion: top-place
	$(TOP_RUN) RUN_SCRIPT=$(AMO_ROOT)/flow/amo_top/congestion.tcl \
	  RUN_LOG_NAME_STEM=congestion CHECK_ODB=$(TOP_PLACED)

# Prints the [power] table of signoff/amo_top.toml from the built grid.
top-bumps: top-floorplan
	$(TOP_RUN) RUN_SCRIPT=$(AMO_ROOT)/flow/amo_top/bumps.tcl RUN_LOG_NAME_STEM=bumps \
	  CHECK_ODB=$(TOP_RESULTS)/2_floorplan.odb
	@sed -n 's/^BUMPS //p' $(TOP_LOGS)/bumps.log

top-picture:
	CHECK_ODB=$(TOP_PLACED) PICTURE=$(TOP_WORK)/amo_top_placed.png \
	  QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CPUS) \
	  openroad -gui -no_splash $(AMO_ROOT)/flow/lib/picture.tcl > $(TOP_WORK)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Reports on the clocked and routed stages
# ------------------------------------------------------------------------------
# TOP_STAGE names the database. Clocked stages are timed on placement
# estimates, global routing on its own, the final stage on its SPEF.
TOP_STAGE      ?= 6_final
TOP_STAGE_ODB   = $(TOP_RESULTS)/$(TOP_STAGE).odb
TOP_PARASITICS  = $(if $(filter 3_% 4_%,$(TOP_STAGE)),placement,$(if $(filter 5_%,$(TOP_STAGE)),global_route,$(TOP_RESULTS)/6_final.spef))

top-stage-timing:
	for mode in func shift; do for corner in slow fast; do \
	  $(TOP_RUN) RUN_SCRIPT=$(AMO_ROOT)/flow/lib/stage_timing.tcl CHECK_LEVEL=amo_top \
	    RUN_LOG_NAME_STEM=timing_$(TOP_STAGE)_$${mode}_$${corner} CHECK_ODB=$(TOP_STAGE_ODB) \
	    CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_PARASITICS=$(TOP_PARASITICS) > /dev/null || exit 1; \
	done; done
	cat $(TOP_LOGS)/timing_$(TOP_STAGE)_*.log | grep '^TIMING' | tee $(TOP_REPORTS)/$(TOP_STAGE)_timing.rpt

top-routed-picture:
	CHECK_ODB=$(TOP_FINAL_RESULTS)/6_final.odb PICTURE=$(TOP_WORK)/amo_top_routed.png PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CPUS) \
	  openroad -gui -no_splash $(AMO_ROOT)/flow/lib/picture.tcl > $(TOP_WORK)/routed_picture.log 2>&1

# The check 'levels' reads the slice's own whole run on the same GDS and RTL,
# from build/signoff/amo_slice. TOP_SIGNOFF_ARGS=--record renews the top's row.
TOP_SIGNOFF_ARGS ?=
top-signoff:
	cd $(AMO_ROOT) && taskset -c $(TOP_CPUS) signoff run signoff/amo_top.toml -j $(TOP_THREADS) \
	  $(TOP_SIGNOFF_ARGS)

# ------------------------------------------------------------------------------
# Views of the routed top
# ------------------------------------------------------------------------------
# One view a session, as for the slice.
TOP_VIEWS          ?= $(TOP_WORK)/top_views
TOP_FINAL_RESULTS   = $(TOP_WORK)/results/asap7/amo_top/eco
TOP_FINAL_ODB       = $(TOP_FINAL_RESULTS)/6_final.odb
TOP_VIEW_FILES  = $(TOP_VIEWS)/amo_top.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/amo_top_$(corner).lib)

$(TOP_VIEWS)/amo_top.lef: $(TOP_FINAL_ODB) $(AMO_ROOT)/flow/amo_top/top_views.tcl
	$(TOP_RUN) RUN_SCRIPT=$(AMO_ROOT)/flow/amo_top/top_views.tcl RUN_LOG_NAME_STEM=top_views_lef \
	  TOP_VIEW=lef TOP_ODB=$(TOP_FINAL_ODB) TOP_VIEWS=$(TOP_VIEWS)

# The Liberty views are written from both levels linked as one design, with
# one SPEF merged from the two.
TOP_FLAT_SPEF = $(TOP_VIEWS)/amo_top_flat.spef

$(TOP_FLAT_SPEF): $(TOP_FINAL_ODB) $(SLICE_FINAL_RESULTS)/6_final.odb $(AMO_ROOT)/scripts/merge_spef.py
	mkdir -p $(TOP_VIEWS)
	python3 $(AMO_ROOT)/scripts/merge_spef.py --top $(TOP_FINAL_RESULTS)/6_final.spef \
	  --block $(SLICE_FINAL_RESULTS)/6_final.spef --output $@

$(TOP_VIEWS)/amo_top_%.lib: $(TOP_FLAT_SPEF) $(AMO_ROOT)/flow/amo_top/top_views.tcl \
                            $(AMO_ROOT)/flow/amo_top/top_views.sdc $(AMO_ROOT)/flow/lib/flat_link.tcl \
                            $(VIEW_LIMIT_FILES)
	$(TOP_RUN) RUN_SCRIPT=$(AMO_ROOT)/flow/amo_top/top_views.tcl RUN_LOG_NAME_STEM=top_views_$* \
	  TOP_VIEW=$* TOP_VIEWS=$(TOP_VIEWS) TOP_FLAT_SPEF=$(TOP_FLAT_SPEF) \
	  TOP_NETLIST=$(TOP_FINAL_RESULTS)/6_final.v SLICE_NETLIST=$(SLICE_FINAL_RESULTS)/6_final.v

top-views: $(TOP_VIEW_FILES)

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(SLICE_VIEWS)
