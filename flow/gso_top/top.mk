# Top-level flow targets of gso_top

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_WORK ?= $(TOP_PROJECT)/build/flow_top
TOP_THREADS ?= 6
TOP_VARIANT ?= base
FLOW_HOME ?= /opt/orfs/flow

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless it comes from the command line
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Clock tree of the top: regions (the default since run record top_region_2)
# or stock (config.mk and the specification's clock plan)
TOP_CLOCK_TREE ?= regions

TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW_DIR)/config.mk) \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  PARTITION_MARGIN_LIB=$(TOP_MARGIN_LIB) TOP_CLOCK_TREE=$(TOP_CLOCK_TREE) \
  $(TOP_FLOW_ARGS)
TOP_RESULTS = $(TOP_WORK)/results/asap7/gso_top/$(TOP_VARIANT)
TOP_IMAGE ?= $(TOP_WORK)/gso_top_place.png

# Partition's fast view, and its copy with 20 ps of hold margin on the crossings: the routed latency may differ from the measured one by a few ps, and hold inside a block reads 4 to 6 ps worse in flat timing than alone
TOP_PARTITION_FAST_LIB ?= $(TOP_PROJECT)/build/flow/views/gso_stream_fast.lib
TOP_MARGIN_LIB = $(TOP_WORK)/kit/gso_stream_fast_margin.lib
TOP_CROSSING_HOLD_MARGIN ?= 20

.PHONY: top-routed-clock top-eco top-eco-vt top-eco-script top-eco-judge top-eco-route top-eco-rounds top-budgets top-synth top-floorplan top-place top-place-report top-groute top-grt top-grt-level top-droute top-finish top-image top-early top-margin-view top-cts top-route top-final top-signoff-config

# The register file view without internal power comes from the kit target of the main Makefile
top-synth: kit
	$(TOP_ORFS) synth

top-floorplan: kit top-margin-view
	$(TOP_ORFS) floorplan

top-place: kit top-margin-view
	$(TOP_ORFS) place place_repair_timing

top-margin-view: $(TOP_MARGIN_LIB)

$(TOP_MARGIN_LIB): $(TOP_PARTITION_FAST_LIB) $(TOP_FLOW_DIR)/hold_margin_view.py
	mkdir -p $(dir $@)
	python3 $(TOP_FLOW_DIR)/hold_margin_view.py $< $@ $(TOP_CROSSING_HOLD_MARGIN)

# Build the stock tree on the top's sinks, hang the partitions on their trunk, balance and repair both corners
top-cts: top-place
	$(TOP_ORFS) cts

# Route globally, then in detail, and fill the rows; the detailed route runs
# at TOP_ROUTE_THREADS, a fixed count, so that it repeats exactly
# The flow's global route is kept as 5_1_grt_tree.odb; grt_level.tcl levels
# the tree again on its parasitics, repairs, and writes 5_1_grt.odb.
TOP_ROUTE_THREADS ?= 12
top-grt: top-cts
	$(TOP_ORFS) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_tree.odb

# With the regional tree the levelling and the repairs run in two sessions,
# since the levelling's odb edits leave the resizer on EST-0104, and setup
# repair is left out, since its incremental route stops on GRT-0228 (run record
# top_region_1); the flow's own global route is kept as 5_1_grt_flow.odb
top-grt-level:
ifeq ($(TOP_CLOCK_TREE),regions)
	$(TOP_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR))/grt_level.tcl RUN_LOG_NAME_STEM=5_1_grt_level TOP_GRT_REPAIR=none run
	cp $(TOP_RESULTS)/5_1_grt_tree.odb $(TOP_RESULTS)/5_1_grt_flow.odb
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_tree.odb
	$(TOP_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR))/grt_level.tcl RUN_LOG_NAME_STEM=5_1_grt_repair TOP_GRT_REPAIR="design hold" TOP_GRT_LEVEL=0 run
else
	$(TOP_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR))/grt_level.tcl RUN_LOG_NAME_STEM=5_1_grt_level run
endif

top-route: top-grt
	$(MAKE) --no-print-directory top-grt-level
	$(MAKE) --no-print-directory top-droute

top-droute:
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Scan-out buffers without brackets in their names, final report, and the GDS
# merged with the partition's
top-final: top-route
	$(MAKE) --no-print-directory top-finish

top-finish:
	RENAME_DB=$(TOP_RESULTS)/5_route.odb RENAME_OUT=$(TOP_RESULTS)/5_route.odb \
		openroad -no_init -exit $(TOP_PROJECT)/flow/scripts/rename_drivers.tcl
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-finish
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-gds

# ECO round on the routed top with its extracted parasitics (flow/scripts/eco.tcl,
# as for the partition), its detailed route in up to four attempts, then the
# final report and the merged GDS again
# The tree is levelled first (flow/gso_top/eco_level.tcl). Settings left empty
# are off; run record top_eco_2 gives the second round's:
#   TOP_ECO_LONG_NET        data nets with slow loads further than this (um) get a repeater
#   TOP_ECO_LONG_CLOCK_NET  tree nets with loads further than this (um) get a repeater
#   TOP_ECO_CHAIN_SLACK     buffer chains on paths below this setup slack (ps) become trees
#   TOP_ECO_SETUP_MARGIN    setup margin of the round's repair (ps)
#   TOP_ECO_HOLD_RECOVER    hold buffers whose removal leaves this hold slack (ps) are taken out
#   TOP_ECO_LEVEL           1 to level the tree in the round, 0 to leave it
TOP_ECO_CLOCK_SLEW ?= 70
TOP_ECO_CLOCK_SPAN ?= 15
TOP_ECO_LONG_NET ?=
TOP_ECO_LONG_CLOCK_NET ?=
TOP_ECO_CHAIN_SLACK ?=
TOP_ECO_SETUP_MARGIN ?= 0
TOP_ECO_HOLD_RECOVER ?=
TOP_ECO_LEVEL ?= 1
#   TOP_ECO_SLEW_MARGIN     slew repair's margin under the limit (percent)
TOP_ECO_SLEW_MARGIN ?= 0
#   TOP_ECO_LEVEL_LEAVES    0 to place only the long tree nets' repeaters, leaves and trunk left as they are
#   TOP_ECO_LONG_CLOCK_WINDOW  a long tree net is repeated only where every leaf behind it ends this close (ps) to the port registers' mean
#   TOP_ECO_CHAIN_LEAF_SPAN a rebuilt tree's leaf groups span at most this (um), and its upper groups three times that
#   TOP_ECO_CHAIN_MAX_SPAN  chains whose loads span more than this (um) are not rebuilt
TOP_ECO_LEVEL_LEAVES ?= 1
TOP_ECO_LONG_CLOCK_WINDOW ?=
TOP_ECO_CHAIN_LEAF_SPAN ?=
TOP_ECO_CHAIN_MAX_SPAN ?=
TOP_ECO_2 = TOP_ECO_LONG_NET=60 TOP_ECO_LONG_CLOCK_NET=90 TOP_ECO_CHAIN_SLACK=-10 TOP_ECO_SETUP_MARGIN=30 TOP_ECO_HOLD_RECOVER=15
# The third round (run record top_eco_3), from the result of round 1
TOP_ECO_3 = TOP_ECO_LONG_NET=60 TOP_ECO_LONG_CLOCK_NET=90 TOP_ECO_LONG_CLOCK_WINDOW=35 TOP_ECO_LEVEL_LEAVES=0 \
  TOP_ECO_CHAIN_SLACK=-10 TOP_ECO_CHAIN_LEAF_SPAN=20 TOP_ECO_CHAIN_MAX_SPAN=120 TOP_ECO_SETUP_MARGIN=20 TOP_ECO_HOLD_RECOVER=15
# The fourth round (run record top_eco_4), from the result of round 3: no tree edit
TOP_ECO_4 = TOP_ECO_LEVEL=0 TOP_ECO_LONG_NET=60 TOP_ECO_CHAIN_SLACK=-10 TOP_ECO_CHAIN_LEAF_SPAN=20 TOP_ECO_CHAIN_MAX_SPAN=120 \
  TOP_ECO_SETUP_MARGIN=20
# The rounds that the top's final database went through, after the detailed
# route: round 1 (run record top_eco_1), round 3 (top_eco_3) and round 4
# (top_eco_4). The second round with TOP_ECO_2 (run record top_eco_2) made
# setup worse (-348.5 ps against -106.0 ps) and was not kept; its settings
# stay here for that record.
# With the regional tree, run record top_region_2's database went through one
# round with the defaults: the regions levelled and the trunk shifted on the
# extraction, then slew, setup and hold repair. It left setup at -41.0 ps
# where hold buffers stood with 62 to 86 ps of hold slack (hold19153,
# u_out3/hold16872, read on its final database), since no recovery was asked
# for, and 41 slew pins at SS behind repeaters that the round had put in on
# wire-load estimates. The regional round therefore takes out hold buffers
# that leave 10 ps of hold slack, repairs slew with a 20% margin, repeats data
# nets longer than 60 um and keeps a setup margin of 10 ps (TOP_ECO_REGIONS).
# Its repeaters stand on clear sites along the path, it repairs once more on
# its global route (run record top_region_5), and it stops ahead of the
# detailed route when its global route reads setup below TOP_ECO_GRT_MIN_SETUP ps.
TOP_ECO_REGIONS = TOP_ECO_HOLD_RECOVER=10 TOP_ECO_SLEW_MARGIN=20 TOP_ECO_LONG_NET=60 TOP_ECO_SETUP_MARGIN=10 \
	TOP_ECO_REPEATER_SITES=1 TOP_ECO_GRT_REPAIR=1 TOP_ECO_GRT_MIN_SETUP=-30
TOP_ECO_REPEATER_SITES ?= 0
# New and changed nets are estimated from placement, the rest keep the
# extraction (flow/scripts/eco.tcl); empty leaves new nets without parasitics,
# as the rounds before run record top_mend_1 had them
TOP_ECO_NEW_NET_ESTIMATE ?= placement
TOP_ECO_GRT_REPAIR ?= 0
TOP_ECO_GRT_MIN_SETUP ?=
# The routed top of run record top_mend_1 went through three regional rounds,
# each on the extraction of the one before: the first read the whole
# extraction over its placement estimates (TOP_ECO_DROP_CHANGED=0, as it ran
# at commit 7c6d204), the second and third estimated every net that their
# edits changed.
TOP_ECO_DROP_CHANGED ?= 1
# The round levels ring_clk against the partitions' ring flops as well
# (TOP_ECO_RING_LEVEL=1, design review C15); the first three rounds ran
# without it. Run record top_mend_2 took their result through three more
# rounds against the partition of run record stream_mend_2, the last without
# hold-buffer recovery: the second had taken out 616 hold buffers on its
# estimate and its routed result missed hold by 9.4 ps at the lane inputs.
TOP_ECO_RING_LEVEL ?= 1
ifeq ($(TOP_CLOCK_TREE),regions)
top-eco-rounds:
	$(MAKE) --no-print-directory top-eco $(TOP_ECO_REGIONS) TOP_ECO_DROP_CHANGED=0 TOP_ECO_RING_LEVEL=0
	$(MAKE) --no-print-directory top-eco $(TOP_ECO_REGIONS) TOP_ECO_RING_LEVEL=0
	$(MAKE) --no-print-directory top-eco $(TOP_ECO_REGIONS) TOP_ECO_RING_LEVEL=0
	$(MAKE) --no-print-directory top-eco $(TOP_ECO_REGIONS)
	$(MAKE) --no-print-directory top-eco $(TOP_ECO_REGIONS)
	$(MAKE) --no-print-directory top-eco $(TOP_ECO_REGIONS) TOP_ECO_HOLD_RECOVER=
	$(MAKE) --no-print-directory top-eco-vt
else
top-eco-rounds:
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory top-eco $(TOP_ECO_3)
	$(MAKE) --no-print-directory top-eco $(TOP_ECO_4)
endif

top-eco: top-eco-script
	$(MAKE) --no-print-directory top-eco-route

# The round's edits and global route, saved for the detailed route; the
# partition's fast view with the crossing margin is made again first where the
# partition's views are newer
top-eco-script: top-margin-view
	rm -f $(TOP_WORK)/logs/asap7/gso_top/$(TOP_VARIANT)/6_eco_route_pins.txt
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_PROJECT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_REROUTE_NETS= ECO_PORT_BUFFERS=1 \
		ECO_REPEATER_SITES=$(TOP_ECO_REPEATER_SITES) ECO_GRT_REPAIR=$(TOP_ECO_GRT_REPAIR) ECO_GRT_MIN_SETUP=$(TOP_ECO_GRT_MIN_SETUP) \
		ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) ECO_CLOCK_SPAN=$(TOP_ECO_CLOCK_SPAN) ECO_LEVEL_TCL=$(if $(filter 1,$(TOP_ECO_LEVEL)),$(abspath $(TOP_FLOW_DIR))/eco_level.tcl) \
		ECO_LONG_NET=$(TOP_ECO_LONG_NET) ECO_LONG_CLOCK_NET=$(TOP_ECO_LONG_CLOCK_NET) ECO_CHAIN_SLACK=$(TOP_ECO_CHAIN_SLACK) \
		SETUP_SLACK_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_RECOVER=$(TOP_ECO_HOLD_RECOVER) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
		ECO_LEVEL_LEAVES=$(TOP_ECO_LEVEL_LEAVES) ECO_LONG_CLOCK_WINDOW=$(TOP_ECO_LONG_CLOCK_WINDOW) \
		ECO_CHAIN_LEAF_SPAN=$(TOP_ECO_CHAIN_LEAF_SPAN) ECO_CHAIN_MAX_SPAN=$(TOP_ECO_CHAIN_MAX_SPAN) \
		ECO_NEW_NET_ESTIMATE=$(TOP_ECO_NEW_NET_ESTIMATE) ECO_DROP_CHANGED=$(TOP_ECO_DROP_CHANGED) \
		ECO_RING_LEVEL=$(TOP_ECO_RING_LEVEL) run

# Vt swap on the routed top (flow/scripts/eco_vt.tcl): the cells of each path
# with less than TOP_ECO_VT_SETUP_MARGIN ps of setup one Vt step faster where
# hold allows, no routing change, then the final report and the merged GDS
TOP_ECO_VT_SETUP_MARGIN ?= 10
top-eco-vt:
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_PROJECT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt ECO_VT_SETUP_MARGIN=$(TOP_ECO_VT_SETUP_MARGIN) run
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-6_report do-gds

# A saved round's timing and slew on the parasitics of its global route
top-eco-judge:
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_PROJECT)/flow/scripts/eco_judge.tcl RUN_LOG_NAME_STEM=6_eco_judge run

# Detailed route, report and GDS of the round that top-eco saved. With
# TOP_ECO_ROUTE_FRESH=1 the round's route starts from the guides of every net
# rather than from the routed wires (flow/scripts/eco_route.tcl); the kept
# top of run record top_region_2 was routed with 0, keeping the wires.
TOP_ECO_ROUTE_FRESH ?= 1
top-eco-route:
	$(call eco_route_attempts,$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) ECO_ROUTE_FRESH=$(TOP_ECO_ROUTE_FRESH),$(TOP_WORK)/logs/asap7/gso_top/$(TOP_VARIANT))
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) do-6_report do-gds

# Clock arrivals of the routed top on its extraction, both corners; with
# ROUTED_STAGE=5_route it extracts the detailed route itself
top-routed-clock:
	$(TOP_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR))/routed_clock.tcl RUN_LOG_NAME_STEM=routed_clock run

# Partition port budgets measured on the routed top, one corner a session
# (flow/gso_top/port_budgets.tcl): maxima at SS, minima at FF
TOP_BUDGET_DIR = $(TOP_WORK)/reports/budgets
top-budgets:
	mkdir -p $(TOP_BUDGET_DIR)
	for corner in slow fast; do \
		$(TOP_ORFS) CORNERS=$$corner RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR))/port_budgets.tcl RUN_LOG_NAME_STEM=budgets_$$corner \
			BUDGET_REPORT=$(TOP_BUDGET_DIR)/budgets_$$corner.txt run || exit 1; \
	done

# Report timing, strip utilization, hold buffers and Vt mix of the placed and repaired top
top-place-report: top-place
	$(TOP_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR))/place_report.tcl RUN_LOG_NAME_STEM=top_place_report run
	ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb openroad -no_init -exit scripts/cell_mix.tcl

# Route the placed top globally to check the M6 bands and channels
top-groute: top-place
	$(TOP_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR))/global_route.tcl RUN_LOG_NAME_STEM=top_groute run

# Draw the placed top
top-image: top-place
	TOP_IMAGE=$(TOP_IMAGE) $(TOP_ORFS) RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR))/image.tcl RUN_LOG_NAME_STEM=top_image run

top-early: top-place
	signoff run signoff/gso_top.toml --early $(TOP_RESULTS)/3_6_place_repair_timing.odb

# Write the placed grid's bump feed points into the sign-off configuration
top-signoff-config:
	python3 $(TOP_FLOW_DIR)/signoff_power.py $(TOP_RESULTS)/power_sources.toml signoff/gso_top.toml
