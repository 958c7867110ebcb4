# Jurua-GSO build

FLOW_HOME ?= /opt/orfs/flow
BUILD = build/flow
KIT = $(BUILD)/kit
NUM_CORES = 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Kit cells kept out of synthesis and repair: the platform's list, and DFFHQx4,
# which has no scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Partition build folder: base is the kept partition, other names hold trial builds
STREAM_VARIANT ?= base
STREAM_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/gso_stream/config.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=$(STREAM_VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(if $(STREAM_RTL),VERILOG_FILES="$(STREAM_RTL)")
STREAM_RESULTS = $(BUILD)/results/asap7/gso_stream/$(STREAM_VARIANT)
# Placed database that the floorplan check reads; CI gives the globally placed one
FLOORPLAN_PLACED ?= $(STREAM_RESULTS)/3_place.odb
STREAM_LOGS = $(BUILD)/logs/asap7/gso_stream/$(STREAM_VARIANT)

include flow/gso_top/top.mk

.PHONY: kit stream-synth stream-floorplan stream-place stream-cts stream-route stream-final stream-eco stream-clock stream-views \
	stream-eco-route stream-eco-round stream-eco-vt stream-handoff stream-handoff-views handoff handoff-views stream-ir signoff ci-flow ci-place check-floorplan check-floorplan-selftest

# Run-time copies of kit views
kit: $(KIT)/fakeregfile_128x64.lib $(KIT)/fakeregfile_64x64.lib

$(KIT)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/scripts/macro_liberty.py
	mkdir -p $(KIT)
	python3 flow/scripts/macro_liberty.py $< $@

# Stream partition stages
stream-synth: kit
	$(STREAM_FLOW) synth

stream-floorplan: kit
	$(STREAM_FLOW) floorplan

stream-place: kit
	$(STREAM_FLOW) place
	$(STREAM_FLOW) run RUN_SCRIPT=flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report \
		REPORT_FILE=$(CURDIR)/$(BUILD)/reports/gso_stream_place.txt IMAGE_PNG=$(CURDIR)/$(BUILD)/gso_stream_place.png

stream-cts: kit
	$(STREAM_FLOW) cts

stream-route: kit
	$(STREAM_FLOW) route

stream-final: kit
	$(STREAM_FLOW) finish

# ECO round on the routed partition (flow/scripts/eco.tcl): slew, setup and
# hold repair with extracted parasitics, the changed nets and any nets named in
# STREAM_ECO_NETS routed again, then the final report and the GDS once more.
# Run record stream_route_1 routed again the four nets that sign-off found
# without full parasitics; their cause was a port buffer's name, which scan.tcl
# no longer gives, so a new build names none.
# The detailed route runs in flow/scripts/eco_route.tcl. When it stops on a pin without an
# access point (DRT-1231), the cell's nets are routed again, up to three times.
# Clock nets with a sink slew over STREAM_ECO_CLOCK_SLEW ps at SS are split
# into groups of sinks within STREAM_ECO_CLOCK_SPAN um, each behind a buffer.
STREAM_ECO_NETS ?=
STREAM_ECO_HOLD_RECOVER ?=
STREAM_ECO_PORT_BUFFERS ?= 0
STREAM_ECO_CLOCK_SLEW ?= 70
STREAM_ECO_CLOCK_SPAN ?= 15
# Tree nets whose farthest sink's clock comes more than STREAM_ECO_CLOCK_WIRE
# ps after their driver at SS are split into groups of sinks within
# STREAM_ECO_CLOCK_WIRE_SPAN um in the same way (run record stream_mend_2).
STREAM_ECO_CLOCK_WIRE ?= 40
STREAM_ECO_CLOCK_WIRE_SPAN ?= 25
# The rounds that the partition's final database went through (run record
# stream_mend_1)
# From the second round on, hold buffers that leave 10 ps of hold slack when
# taken out go, and port buffers that repair took out are put back: on run
# record stream_mend_1 the first round left the lane inputs 14.9 ps short of
# setup behind hold buffers that the tree step had put in, and scan_in[1]
# without a port buffer.
STREAM_ECO_LATER = STREAM_ECO_HOLD_RECOVER=10 STREAM_ECO_PORT_BUFFERS=1
# A fourth round after them stopped on GRT-0116 (congestion at the end of its
# incremental route) with the third round's result at +3.3 ps of setup and
# +0.5 ps of hold. Those three rounds ran before the tree nets were split
# (STREAM_ECO_CLOCK_WIRE empty). Run record stream_mend_2 took their result
# through two more rounds with the split, against the budgets of commit
# 7d23925, and a Vt swap for the four setup misses that the second left.
stream-eco: stream-final
	$(MAKE) --no-print-directory stream-eco-round STREAM_ECO_CLOCK_WIRE=
	$(MAKE) --no-print-directory stream-eco-round $(STREAM_ECO_LATER) STREAM_ECO_CLOCK_WIRE=
	$(MAKE) --no-print-directory stream-eco-round $(STREAM_ECO_LATER) STREAM_ECO_CLOCK_WIRE=
	$(MAKE) --no-print-directory stream-eco-round $(STREAM_ECO_LATER)
	$(MAKE) --no-print-directory stream-eco-round $(STREAM_ECO_LATER)
	$(MAKE) --no-print-directory stream-eco-vt

# The round alone, on the routed partition as it stands
stream-eco-round:
	rm -f $(STREAM_LOGS)/6_eco_route_pins.txt
	$(STREAM_FLOW) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_REROUTE_NETS="$(STREAM_ECO_NETS)" \
		ECO_CLOCK_SLEW=$(STREAM_ECO_CLOCK_SLEW) ECO_CLOCK_SPAN=$(STREAM_ECO_CLOCK_SPAN) \
		ECO_CLOCK_WIRE=$(STREAM_ECO_CLOCK_WIRE) ECO_CLOCK_WIRE_SPAN=$(STREAM_ECO_CLOCK_WIRE_SPAN) \
		ECO_HOLD_RECOVER=$(STREAM_ECO_HOLD_RECOVER) ECO_PORT_BUFFERS=$(STREAM_ECO_PORT_BUFFERS)
	$(MAKE) --no-print-directory stream-eco-route
	$(STREAM_FLOW) do-6_report do-gds

# Vt swap on the routed partition for the last setup misses (flow/scripts/eco_vt.tcl):
# no routing changes, then the final report and the GDS once more
stream-eco-vt:
	$(STREAM_FLOW) run RUN_SCRIPT=flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt
	$(STREAM_FLOW) do-6_report do-gds

# Detailed route of an ECO round, up to four attempts: after each DRT-1231 the
# nets of the cell whose pin had no access point are routed again. The pins go
# through a file, because flop names carry a dollar sign that make would expand.
# The round's ECO script starts the file afresh, so that a route on its own
# resumes with the pins already found.
define eco_route_attempts
	@pins=$(2)/6_eco_route_pins.txt; touch $$pins; for attempt in 1 2 3 4; do \
		if $(1) run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$attempt \
			ECO_REROUTE_PINS_FILE=$(abspath $(2))/6_eco_route_pins.txt; then exit 0; fi; \
		found=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(2)/6_eco_route_$$attempt.log); \
		if [ -z "$$found" ]; then echo "eco-route: attempt $$attempt failed without DRT-1231"; exit 1; fi; \
		echo "eco-route: attempt $$attempt found no access point on $$found"; \
		echo "$$found" >> $$pins; \
	done; exit 1
endef

stream-eco-route:
	$(call eco_route_attempts,$(STREAM_FLOW),$(STREAM_LOGS))

# Clock latency from the clock port to the sinks, one session a corner, from
# the routed and extracted partition. The port has no driving cell, as in the
# timing views, because the top's tree drives the pin. With
# STREAM_CLOCK_STAGE=5_1_grt and STREAM_CLOCK_SPEF empty it reads the global
# route's estimate, from which the top's tree takes the latency while the
# partition routes.
STREAM_CLOCK_STAGE ?= 6_final
STREAM_CLOCK_SPEF ?= $(CURDIR)/$(STREAM_RESULTS)/6_final.spef
# A trial build's report carries its variant's name, so that the kept partition's hand-off is left alone
STREAM_CLOCK_NAME = gso_stream$(if $(filter-out base,$(STREAM_VARIANT)),_$(STREAM_VARIANT))_clock
stream-clock:
	for corner in slow fast; do \
		$(STREAM_FLOW) run RUN_SCRIPT=flow/gso_stream/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(STREAM_CLOCK_STAGE)_$$corner CORNERS=$$corner \
			CLOCK_DB=$(CURDIR)/$(STREAM_RESULTS)/$(STREAM_CLOCK_STAGE).odb CLOCK_SPEF=$(STREAM_CLOCK_SPEF) \
			CLOCK_REPORT=$(CURDIR)/$(BUILD)/reports/$(STREAM_CLOCK_NAME)_$(STREAM_CLOCK_STAGE)_$$corner.txt TIMING_VIEW=1 || exit 1; \
	done

# Static drop estimate of a partition stage at TT, activity 0.2, register files at 2.5 mW
STREAM_IR_STAGE ?= 5_1_grt
stream-ir:
	mkdir -p $(BUILD)/ir
	PLATFORM_DIR=$(PLATFORM_DIR) IR_DB=$(STREAM_RESULTS)/$(STREAM_IR_STAGE).odb IR_PREFIX=$(BUILD)/ir/gso_stream_$(STREAM_IR_STAGE) \
		openroad -no_init -exit -threads 4 flow/gso_stream/ir_report.tcl > $(BUILD)/ir/gso_stream_$(STREAM_IR_STAGE).log
	grep -A9 "IR report" $(BUILD)/ir/gso_stream_$(STREAM_IR_STAGE).log

# Partition views for the top: the abstract, then one timing model a session
# for each corner (slow, fast and typical, which sign-off reads at the top), from the stage in STREAM_VIEW_STAGE
VIEWS = $(BUILD)/views
STREAM_VIEW_STAGE ?= 3_place
STREAM_VIEW_SPEF ?=
STREAM_VIEW_PROPAGATED ?= 0
STREAM_VIEW = $(STREAM_FLOW) run RUN_SCRIPT=flow/gso_stream/views.tcl VIEW_DIR=$(CURDIR)/$(VIEWS) \
	VIEW_DB=$(CURDIR)/$(STREAM_RESULTS)/$(STREAM_VIEW_STAGE).odb VIEW_SPEF=$(STREAM_VIEW_SPEF) VIEW_PROPAGATED=$(STREAM_VIEW_PROPAGATED)

stream-views:
	$(STREAM_VIEW) VIEW=lef RUN_LOG_NAME_STEM=views_lef
	$(STREAM_VIEW) VIEW=slow CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(STREAM_VIEW) VIEW=fast CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(STREAM_VIEW) VIEW=typical CORNERS=typical RUN_LOG_NAME_STEM=views_typical

# Hand-off views of the routed partition: abstract, timing models, netlist,
# parasitics, constraints and GDS
HANDOFF = $(BUILD)/handoff
stream-handoff: stream-eco
	$(MAKE) --no-print-directory stream-handoff-views

# The hand-off from the routed partition as it stands, without a new ECO round
stream-handoff-views: stream-clock
	$(MAKE) --no-print-directory stream-views STREAM_VIEW_STAGE=6_final STREAM_VIEW_PROPAGATED=1 \
		STREAM_VIEW_SPEF=$(CURDIR)/$(STREAM_RESULTS)/6_final.spef
	mkdir -p $(HANDOFF)
	cp $(VIEWS)/gso_stream.lef $(VIEWS)/gso_stream_slow.lib $(VIEWS)/gso_stream_fast.lib $(VIEWS)/gso_stream_typical.lib $(HANDOFF)/
	cp $(STREAM_RESULTS)/6_final.v $(HANDOFF)/gso_stream.v
	cp $(STREAM_RESULTS)/6_final.spef $(HANDOFF)/gso_stream.spef
	cp $(STREAM_RESULTS)/6_final.gds $(HANDOFF)/gso_stream.gds
	cp constraints/gso_stream/common.sdc constraints/gso_stream/func.sdc constraints/gso_stream/shift.sdc $(HANDOFF)/
	cp $(BUILD)/reports/gso_stream_clock_6_final_slow.txt $(BUILD)/reports/gso_stream_clock_6_final_fast.txt $(HANDOFF)/
	@echo "Hand-off views in $(HANDOFF)"

# Hand-off of both levels from their final databases: the partition's views
# (abstract, timing views at SS, TT and FF, netlist, SPEF, SDC by mode, GDS) in
# build/flow/handoff, and the top's merged GDS, netlist, SPEF and SDC by mode in
# build/flow_top/handoff. The kit has one extraction rule set, so one SPEF a
# level serves every corner. Sign-off's macros and levels checks then read the
# partition's views as the top's configuration names them.
TOP_HANDOFF = build/flow_top/handoff
handoff: stream-handoff top-final
	$(MAKE) --no-print-directory handoff-views

handoff-views: stream-handoff-views
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/gso_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_HANDOFF)/gso_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_HANDOFF)/gso_top.spef
	cp constraints/gso_top/common.sdc constraints/gso_top/func.sdc constraints/gso_top/shift.sdc $(TOP_HANDOFF)/
	signoff run signoff/gso_top.toml --only macros,levels --out build/signoff_handoff
	@echo "Hand-off views in $(HANDOFF) and $(TOP_HANDOFF)"

# Every level from a clean checkout to GDS, the sign-off runs and the project's
# own checks. It takes hours and runs outside CI. A failing step does not stop
# the later ones, and the target fails if any step failed.
signoff:
	@failed=""; \
	$(MAKE) stream-route stream-handoff || failed="$$failed stream-flow"; \
	signoff run signoff/gso_stream.toml --record || failed="$$failed signoff-gso_stream"; \
	$(MAKE) top-final top-eco-rounds || failed="$$failed top-flow"; \
	signoff run signoff/gso_top.toml --record || failed="$$failed signoff-gso_top"; \
	$(MAKE) -k own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level built, signed off and checked"

# Flow check for CI: synthesis through global placement of the stream partition
ci-flow: kit
	$(STREAM_FLOW) synth
	$(STREAM_FLOW) floorplan
	$(STREAM_FLOW) $(CURDIR)/$(STREAM_RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
		$(STREAM_FLOW) run RUN_SCRIPT=flow/scripts/flow_check.tcl RUN_LOG_NAME_STEM=flow_check_$$mode \
			CHECK_DB=$(STREAM_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/gso_stream/$$mode.sdc CHECK_MODE=$$mode || exit 1; \
	done
	python3 flow/scripts/flow_check.py $(STREAM_LOGS)/2_1_floorplan.log \
		$(STREAM_LOGS)/flow_check_func.log $(STREAM_LOGS)/flow_check_shift.log

# Legalize the CI placement, since the floorplan check judges keep-outs on legal cells
ci-place: ci-flow
	$(STREAM_FLOW) place

# Floorplan and scan targets of the placed partition
check-floorplan:
	FLOORPLAN_DB=$(FLOORPLAN_PLACED) FLOORPLAN_CONFIG=flow/gso_stream/config.mk \
		openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# The check must fail on settings that route to M7, and on a database with a
# second band and a lane pin below the band
check-floorplan-selftest:
	@echo "Floorplan check self-test: tests/cases/gso_stream_wrong_layers.mk must fail"
	@if FLOORPLAN_DB=$(FLOORPLAN_PLACED) FLOORPLAN_CONFIG=tests/cases/gso_stream_wrong_layers.mk \
		openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_selftest.log 2>&1; then \
		echo "Floorplan check self-test: the check passed a bad config"; exit 1; fi
	@grep "^FAIL layers: routing M2 to M7" $(BUILD)/check_floorplan_selftest.log
	@echo "Floorplan check self-test: tests/cases/gso_stream_split_band.tcl must fail"
	FLOORPLAN_DB=$(FLOORPLAN_PLACED) FLOORPLAN_BAD_DB=$(BUILD)/check_floorplan_split_band.odb \
		openroad -exit -no_init -threads 1 tests/cases/gso_stream_split_band.tcl
	@if FLOORPLAN_DB=$(BUILD)/check_floorplan_split_band.odb FLOORPLAN_CONFIG=flow/gso_stream/config.mk \
		openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_selftest_band.log 2>&1; then \
		echo "Floorplan check self-test: the check passed a split band"; exit 1; fi
	@grep "^FAIL bands: .* strap gaps in the band" $(BUILD)/check_floorplan_selftest_band.log
	@grep "^FAIL bands: .* outside: .*in0_data" $(BUILD)/check_floorplan_selftest_band.log
	@echo "Floorplan check self-test: failed as expected"

include scripts/checks.mk
include model.mk
include ci.mk
