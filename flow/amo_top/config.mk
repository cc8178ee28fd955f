# ==============================================================================
# config.mk : ORFS setup of the amo_top level
# ==============================================================================
TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
AMO_ROOT := $(abspath $(TOP_FLOW)/../..)
export TOP_FLOW
export FLOW_LIB := $(AMO_ROOT)/flow/lib

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = amo_top
export DESIGN_NICKNAME = amo_top

TOP_DESIGN_JSON ?= $(AMO_ROOT)/design.json
TOP_RTL ?= $(addprefix $(AMO_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN_JSON)))

# The behavioural clock gate gives way to the ICG mapping. The slices are
# hardened and enter synthesis as black boxes with their RTL ports.
export VERILOG_FILES     = $(filter-out %/amo_clock_gate.sv,$(TOP_RTL)) $(FLOW_LIB)/amo_clock_gate.v
export SYNTH_BLACKBOXES  = amo_slice
export SDC_FILE          = $(AMO_ROOT)/constraints/amo_top_func.sdc

# Every stage repairs the inputs at their interface edges, which sign-off's
# driving cell would hide (constraints/amo_top_func.sdc).
export TOP_INPUT_EDGES   = $(AMO_ROOT)/constraints/input_edge.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1250

# ------------------------------------------------------------------------------
# Macros and slice views
# ------------------------------------------------------------------------------
# The slice views are written by the slice-abstract target, one corner a
# session. Synthesis reads none of them. The bank SRAM's Liberty is read
# only so that the slice's RTL, which the front end parses whole, names a
# known cell.
export SLICE_VIEWS ?= $(AMO_ROOT)/build/flow_top/slice_views

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(SLICE_VIEWS)/amo_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

# The slice enters the GDS merge by its own routed layout.
export SLICE_GDS      ?= $(AMO_ROOT)/build/flow_slice/results/asap7/amo_slice/base/6_final.gds
export ADDITIONAL_GDS  = $(SLICE_GDS)

# ------------------------------------------------------------------------------
# Corners and threshold voltages
# ------------------------------------------------------------------------------
# As in the slice: LVT first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT   = LVT RVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/amo_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/amo_slice_fast.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_CANONICALIZE_TCL  = $(TOP_FLOW)/synth_canonicalize.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline follows the slice abstract. outline.tcl, run with the slice
# views, sets the die, the core and the slice origins: the slice array against
# the north, east and south core edges, channels of at most 12 um, and a west
# strip of at least 25 um.
-include $(SLICE_VIEWS)/outline.mk

export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/netlist.tcl
export FOOTPRINT_TCL     = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL           = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL      = $(TOP_FLOW)/slice_bands.tcl

# The clock layers hold the trunk and the slice clock nets. Leaf nets, which
# drive register clock pins, take the signal layers.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY                      = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export GPL_ROUTABILITY_DRIVEN             = 1

# Timing-driven global placement stops with RSZ-2008 (wire step options
# empty) when its trial buffering meets the die-wide test_mode and scan nets,
# so placement follows wirelength alone and the repair after it takes timing.
export GPL_TIMING_DRIVEN                  = 0

export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/channel_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_post.tcl
export POST_RESIZE_TCL       = $(TOP_FLOW)/resize_post.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_LIB)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

# Sign-off's extraction read up to 14% more slew at SS than the flow's
# estimate on long nets (a slice scan output to its south port, 366 ps against
# the 320 ps limit), so repair aims below the limit.
export SLEW_MARGIN = 20

# A BUFx2 drove 102 um of routed M3 to a slice input at 265 ps at SS, and
# 137 um at 396 ps, so no top wire is left longer than this, in um.
export TOP_MAX_WIRE_LENGTH = 90

# Padding is held only in the session, so every later legalization sets it
# (clock_pre.tcl and route.tcl source padding.tcl).

# Margins of the repair after placement, in ps. The flow's own names for
# them are cleared before the placement stages.
export TOP_TNS_PERCENT  = 100
export TOP_SETUP_MARGIN = 0
export TOP_HOLD_MARGIN  = 10

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree gets no rule of its own. The trunk rule is assigned before global
# routing, once repair has finished with the clock nets.
# Clusters are held to 50 um, because a dispatch register in front of an east
# slice otherwise shared a leaf with its gate's registers in the strip, 180 um
# away, and reached 204 ps of clock slew at TT.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 50 -repair_clock_nets \
  -apply_ndr none -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L

export LAYER_PARASITICS_FILE  = $(FLOW_LIB)/wire_rc.tcl
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/clock.tcl
export TOP_FUNC_SDC           = $(AMO_ROOT)/constraints/amo_top_func.sdc

# Margins of every later repair, in ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# test_mode reaches the clock gates ahead of the reference pin of the port
# budgets, where the stock metrics report never ends.
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Routing and final report
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_post.tcl
export PRE_DETAIL_ROUTE_TCL  = $(TOP_FLOW)/trunk_held.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_LIB)/trunk_release.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
