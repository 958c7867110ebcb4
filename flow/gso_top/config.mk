# Top level of the geometry stream-output demultiplexer

export FLOW_TOP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(realpath $(FLOW_TOP_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = gso_top
export DESIGN_NICKNAME = gso_top

# Sources
export SYNTH_HDL_FRONTEND = slang
# The partition is a black box from its Liberty, so its own sources stay out
TOP_MODULES = gso_pkg gso_sync gso_clock_gate gso_ring_cdc gso_ring_node gso_reset_sync gso_ram_64x64 \
  gso_lane_in gso_broadcast gso_order gso_credit gso_stream_out gso_top
export VERILOG_FILES = $(foreach module,$(TOP_MODULES),$(PROJECT_DIR)/rtl/$(module).sv)
export SDC_FILE ?= $(FLOW_TOP_DIR)/flow.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export ECO_SDC = $(SDC_FILE)

# Partition views, the partition flow's abstract by default
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/flow/views
export PARTITION_LEF ?= $(PARTITION_VIEWS)/gso_stream.lef
export PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/gso_stream_slow.lib
export PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/gso_stream_fast.lib

# Macros
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
# Register file view without internal power (made by 'make kit')
SRAM_LIB ?= $(PROJECT_DIR)/build/flow/kit/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PARTITION_SLOW_LIB)
export GDS_ALLOW_EMPTY = fake.*
# The partition's GDS from its hand-off, merged into the top's
export PARTITION_GDS ?= $(PROJECT_DIR)/build/flow/handoff/gso_stream.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)

# Corners: slow for synthesis, slow and fast for repair
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_SLOW_LIB)
# The fast view carries the crossings' hold margin (made by the top-margin-view target)
export PARTITION_MARGIN_LIB ?= $(PROJECT_DIR)/build/flow_top/kit/gso_stream_fast_margin.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_MARGIN_LIB)
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export TOP_KEEP_MODULES ?= gso_stream_out*
export SYNTH_CANONICALIZE_TCL = $(FLOW_TOP_DIR)/synth_keep.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_TOP_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TOP_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TOP_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_TOP_DIR)/power_sources.tcl

# Placement and routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.55
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export POST_GLOBAL_PLACE_TCL = $(FLOW_TOP_DIR)/place_stages.tcl
# Keep timing-driven placement virtual, because place_stages.tcl moves the output stages afterwards
# and buffers kept from their old places would stretch the stage nets back west
export GPL_KEEP_OVERFLOW = 0
export FASTROUTE_TCL = $(FLOW_TOP_DIR)/fastroute.tcl

# Clock tree: own trunk and taps, then the SDC again, branch balance and repair
export PRE_CTS_TCL = $(FLOW_TOP_DIR)/clock_trunk.tcl
# stock: the tree builder's tree over all top sinks from the die centre, its
# leaves levelled by delay chains. regions: one root a floorplan region at its
# loads' centroid, one tree a region, the roots fed by a placed trunk from the
# clock pin and matched once a region at the root (region_roots.tcl,
# region_trunk.tcl; the specification's clock plan)
export TOP_CLOCK_TREE ?= regions
# Regional tree: the top sinks' mean is aimed at the middle of the partition's
# sink range behind its pin (review G2), so that the flat skew is the
# partition's own span. On the global route the aim is later by the shift
# that run record top_region_1 measured from global route to the routed
# extraction (35.7 ps at SS, 30.8 ps at FF); the ECO round's levelling aims at
# the target itself on the extraction (clock_arrivals.tcl, balance_target).
# Run record top_region_2 measured that shift again on its routed build: 19 ps
# at SS and 21 ps at FF, against the 35 and 31 that it had aimed with, since
# its partition pins came earlier too. The shift is not a fixed property of
# the trunk; the later figures are the flow's now, and the ECO round's
# levelling measures what remains on the extraction.
# The partition of run record stream_mend_2 spans 226.8 to 288.6 ps at SS and
# 140.3 to 189.5 ps at FF behind its pin (make stream-clock), so the middle is
# 258 and 165 ps. The top of run record top_mend_1 was built to its tree step
# with an earlier partition's middle, 322 and 210 ps; its ECO rounds level it
# to the middle of the partition that they meet (282 and 184 ps for that of
# run record stream_mend_1, these for top_mend_2).
ifeq ($(TOP_CLOCK_TREE),regions)
export TOP_REGION_TARGET ?= 258
export TOP_REGION_TARGET_FAST ?= 165
export TOP_GRT_ROUTED_SHIFT ?= 19
export TOP_GRT_ROUTED_SHIFT_FAST ?= 21
endif
# Partition's ring_clk flops' mean latency behind its ring_clk pin at SS and
# FF, in ps, from the routed and extracted partition of run record
# stream_mend_2 (make stream-clock: 191.0 and 126.1 ps). The regional tree
# aims the top's ring registers at the partitions' ring flops with them
# (region_trunk.tcl, design review C6), and so does the ECO round's levelling
# (eco_level.tcl).
export PARTITION_RING_LATENCY ?= 191
export PARTITION_RING_LATENCY_FAST ?= 126
export POST_CTS_TCL = $(FLOW_TOP_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold margin as in the partition: with each corner's parasitics read on their
# own, the flow's final hold is within a few ps of sign-off's, and the last
# misses are mended by ECO. At 10 ps the tree's repair took 12.0% of the
# cell area in hold buffers (run record top_cts_4), over the 10% limit.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Partition flops' mean latency behind its clock pin at SS and FF, in ps, with
# the pin driven ideally, from the routed and extracted partition of run record
# stream_mend_2 (make stream-clock: 256.4 and 158.9 ps). The top of run record
# top_mend_1 was built to its tree step with an earlier partition's 294 and
# 185 ps, and its ECO rounds level it to these. The views'
# max_clock_tree_path is not the flops' mean. Left empty, the flow takes the
# latency from the partition's slow and fast views. The timing views that the
# top reads come from the routed partition (make stream-handoff-views) or,
# while it routes, from its global route (make stream-views
# STREAM_VIEW_STAGE=5_1_grt STREAM_VIEW_PROPAGATED=1); from the placed
# partition, the clock pin carries every flop's clock load (run record
# top_route_3), and the trunk put the partition pins 1.6 ns late.
export PARTITION_CLOCK_LATENCY ?= 256
export PARTITION_CLOCK_LATENCY_FAST ?= 159

# Reports
export PRE_FINAL_REPORT_TCL = $(FLOW_TOP_DIR)/layer_rc.tcl

# Global routing: repeaters on long wires first, at most TOP_MAX_WIRE_LENGTH um
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TOP_DIR)/pre_global_route.tcl
export TOP_MAX_WIRE_LENGTH ?= 150
# The flow's global route runs without repair. With global-route parasitics
# the first routed top's sinks came 47 ps later on the mean and up to 134 ps
# later than the tree's placement estimate (run record top_route_2), and hold
# repair on the 2,826 endpoints that this left took about one buffer a minute.
# grt_level.tcl (make top-grt-level) levels the tree again on the global route
# and then repairs slew, setup and hold with its parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
