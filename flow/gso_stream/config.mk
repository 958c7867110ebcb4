# Stream partition flow
export DESIGN_NAME = gso_stream
export DESIGN_NICKNAME = gso_stream
export PLATFORM = asap7

FLOW_DIR = flow/gso_stream
KIT_DIR = $(abspath build/flow/kit)

# Sources
ifeq ($(origin VERILOG_FILES), undefined)
export VERILOG_FILES := $(shell /usr/bin/python3 -c 'import json; print(" ".join(json.load(open("designs/gso_stream.json"))["files"]))')
endif
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export STREAM_SDC = $(FLOW_DIR)/flow.sdc
export ECO_SDC = $(FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Register file view without internal power (made by 'make kit')
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# LVT comes first, so that flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# Memories mapped per entry and encodings kept before synthesis (see the hook)
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=

# Corners for timing repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical corner, for the typical timing view that sign-off reads at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export SKIP_REPORT_METRICS = 1
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Clock tree
# The tree is built without repair, and the hook reads the constraints again
# before it repairs setup and hold at both corners.
# No BUFx4: routed, lane 0's slot trees between the register files took 40 to
# 69 ps a leaf stage where the estimate gave 16 to 19 (run record
# stream_route_1), and their flops broke the clock slew limit; stronger leaf
# drivers leave the slew less to the routed wire. The register files' clock
# gates are sized and placed by pre_cts.tcl before the tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
# Level the tree on global-route parasitics before repair (tree_level.tcl).
# The tree builder balances on placement estimates, which missed the clock
# wires' detours around the register files by 40 to 120 ps; the global route
# came within 5 ps of the extraction. Levelled so, the flops' spread at SS on
# the global route fell from 84.6 to 47.6 ps, for 20 ps more mean latency
# (run record stream_tree_1). It stays off until a routed partition with it
# has been signed off, since the kept partition was built without it.
export TREE_LEVEL ?= 0
export TREE_LEVEL_TCL = $(FLOW_DIR)/tree_level.tcl
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 5

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
