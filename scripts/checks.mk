# Project checks beyond the sign-off command

CHECKS_BUILD = build/ownchecks
FLOW_HOME ?= /opt/orfs/flow
CHECKS_PYTHON = python3
CHECKS_STREAM_RESULTS = build/flow/results/asap7/gso_stream/base
CHECKS_TOP_RESULTS = build/flow_top/results/asap7/gso_top/base
CHECKS_MACRO_LIBS = build/flow/kit/fakeregfile_128x64.lib build/flow/kit/fakeregfile_64x64.lib

# Databases: the final one where it exists, else the placed one
SCAN_STREAM_DB ?= $(firstword $(wildcard $(CHECKS_STREAM_RESULTS)/6_final.odb) $(CHECKS_STREAM_RESULTS)/3_place.odb)
SCAN_TOP_DB ?= $(firstword $(wildcard $(CHECKS_TOP_RESULTS)/6_final.odb $(CHECKS_TOP_RESULTS)/3_6_place_repair_timing.odb) $(CHECKS_TOP_RESULTS)/3_place.odb)

# Final netlists and parasitics for flat timing; FLAT_ESTIMATED=1 takes the placed databases instead
FLAT_STREAM_NETLIST ?= $(CHECKS_STREAM_RESULTS)/6_final.v
FLAT_STREAM_SPEF ?= $(CHECKS_STREAM_RESULTS)/6_final.spef
FLAT_TOP_NETLIST ?= $(CHECKS_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(CHECKS_TOP_RESULTS)/6_final.spef
FLAT_STREAM_DB ?= $(CHECKS_STREAM_RESULTS)/3_place.odb
FLAT_TOP_DB ?= $(firstword $(wildcard $(CHECKS_TOP_RESULTS)/3_6_place_repair_timing.odb) $(CHECKS_TOP_RESULTS)/3_place.odb)
FLAT_JOBS ?= 2
FLAT_ESTIMATED ?= 0
FLAT_INPUTS = --macro-libs $(CHECKS_MACRO_LIBS) --jobs $(FLAT_JOBS) \
	$(if $(filter 1,$(FLAT_ESTIMATED)),--estimated --stream-db $(FLAT_STREAM_DB) --top-db $(FLAT_TOP_DB), \
	--stream-netlist $(FLAT_STREAM_NETLIST) --stream-spef $(FLAT_STREAM_SPEF) \
	--top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF))

# Flat LVS of the top GDS with its partitions. The top merges the partition
# GDS of the hand-off, so the hand-off netlist is the one that matches it.
LVS_GDS ?= $(CHECKS_TOP_RESULTS)/6_final.gds
LVS_TOP_NETLIST ?= $(CHECKS_TOP_RESULTS)/6_final.v
LVS_STREAM_NETLIST ?= build/flow/handoff/gso_stream.v
LVS_JOBS ?= 2
LVS_INPUTS = --netlist $(LVS_TOP_NETLIST) --netlist $(LVS_STREAM_NETLIST) --jobs $(LVS_JOBS)

.PHONY: own-checks scan-sim reset-sim flat-timing clock-report flat-lvs cell-mix
.PHONY: own-checks-selftest scan-sim-selftest reset-sim-selftest flat-timing-selftest clock-report-selftest flat-lvs-selftest cell-mix-selftest

own-checks: cell-mix scan-sim reset-sim flat-timing clock-report flat-lvs

own-checks-selftest: cell-mix-selftest scan-sim-selftest reset-sim-selftest flat-timing-selftest clock-report-selftest flat-lvs-selftest

# Hold-buffer area, SLVT share and utilization of each level's final database
CELL_MIX_STREAM_DB ?= $(CHECKS_STREAM_RESULTS)/6_final.odb
CELL_MIX_TOP_DB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
cell-mix:
	@mkdir -p $(CHECKS_BUILD)/cell_mix
	ODB=$(CELL_MIX_STREAM_DB) openroad -no_init -exit scripts/cell_mix.tcl | tee $(CHECKS_BUILD)/cell_mix/gso_stream.log
	ODB=$(CELL_MIX_TOP_DB) openroad -no_init -exit scripts/cell_mix.tcl | tee $(CHECKS_BUILD)/cell_mix/gso_top.log
	@grep -q "^cell_mix: PASS" $(CHECKS_BUILD)/cell_mix/gso_stream.log && grep -q "^cell_mix: PASS" $(CHECKS_BUILD)/cell_mix/gso_top.log

# A database whose hold buffers lie inside modules must count them: with the
# partition's buffers (all inside its modules) and a limit of 1% the check must fail
cell-mix-selftest:
	@mkdir -p $(CHECKS_BUILD)/cell_mix_selftest
	@echo "Cell mix self-test: the partition's hold buffers against a 1% limit must fail"
	@if ODB=$(CELL_MIX_STREAM_DB) HOLD_LIMIT_PCT=1 openroad -no_init -exit scripts/cell_mix.tcl \
		> $(CHECKS_BUILD)/cell_mix_selftest/cell_mix.log 2>&1; then \
		echo "Cell mix self-test: passed a 1% hold-buffer limit"; exit 1; fi
	@grep "^cell_mix: FAIL hold buffers over the limit" $(CHECKS_BUILD)/cell_mix_selftest/cell_mix.log
	@echo "Cell mix self-test: failed as expected"

# Scan shift through every chain, the partition first
scan-sim:
	$(CHECKS_PYTHON) scripts/scan_sim.py --level gso_stream --stream-db $(SCAN_STREAM_DB) --out $(CHECKS_BUILD)/scan
	$(CHECKS_PYTHON) scripts/scan_sim.py --level gso_top --stream-db $(SCAN_STREAM_DB) --top-db $(SCAN_TOP_DB) --out $(CHECKS_BUILD)/scan

# A partition netlist with one scan flop bypassed must fail on its length
scan-sim-selftest:
	@mkdir -p $(CHECKS_BUILD)/scan_selftest
	@echo "Scan sim self-test: one flop of the partition bypassed, the simulation must fail"
	SCAN_DB=$(SCAN_STREAM_DB) SCAN_NETLIST=$(CHECKS_BUILD)/scan_selftest/gso_stream.v \
		SCAN_CHAINS=$(CHECKS_BUILD)/scan_selftest/gso_stream.chains \
		openroad -exit -no_init -threads 1 scripts/scan_netlist.tcl > $(CHECKS_BUILD)/scan_selftest/trace.log
	$(CHECKS_PYTHON) tests/cases/scan_bypass.py $(CHECKS_BUILD)/scan_selftest/gso_stream.v $(CHECKS_BUILD)/scan_selftest/gso_stream_bypass.v
	@if $(CHECKS_PYTHON) scripts/scan_sim.py --level gso_stream --stream-netlist $(CHECKS_BUILD)/scan_selftest/gso_stream_bypass.v \
		--stream-chains $(CHECKS_BUILD)/scan_selftest/gso_stream.chains --out $(CHECKS_BUILD)/scan_selftest \
		> $(CHECKS_BUILD)/scan_selftest/scan_sim.log 2>&1; then \
		echo "Scan sim self-test: the simulation passed a broken chain"; exit 1; fi
	@grep -E "^FAIL scan-sim chain [0-9]+ .*: measured [0-9]+ flops" $(CHECKS_BUILD)/scan_selftest/scan_sim.log
	@echo "Scan sim self-test: failed as expected"

# No control output unknown after reset
reset-sim:
	$(CHECKS_PYTHON) scripts/reset_sim.py --out $(CHECKS_BUILD)/reset

# A lane input without the reset of its ready register must fail
reset-sim-selftest:
	@mkdir -p $(CHECKS_BUILD)/reset_selftest
	@echo "Reset sim self-test: lane ready without reset, the simulation must fail"
	$(CHECKS_PYTHON) tests/cases/reset_sim_ready_unreset.py rtl/gso_lane_in.sv $(CHECKS_BUILD)/reset_selftest/gso_lane_in.sv
	@if $(CHECKS_PYTHON) scripts/reset_sim.py --out $(CHECKS_BUILD)/reset_selftest --replace $(CHECKS_BUILD)/reset_selftest/gso_lane_in.sv \
		> $(CHECKS_BUILD)/reset_selftest/reset_sim.log 2>&1; then \
		echo "Reset sim self-test: the simulation passed a register without reset"; exit 1; fi
	@grep "^FAIL reset-sim: lane0_ready is x" $(CHECKS_BUILD)/reset_selftest/reset_sim.log
	@echo "Reset sim self-test: failed as expected"

# Setup and hold across both levels, both modes, slow and fast
flat-timing:
	$(CHECKS_PYTHON) scripts/flat_run.py --report timing --out $(CHECKS_BUILD)/flat_timing $(FLAT_INPUTS)

# A missing SPEF and a SPEF with a broken line must each stop the check
flat-timing-selftest:
	@mkdir -p $(CHECKS_BUILD)/flat_selftest
	@echo "Flat timing self-test: a missing SPEF and a broken SPEF must fail"
	@if $(CHECKS_PYTHON) scripts/flat_run.py --report timing --out $(CHECKS_BUILD)/flat_selftest --macro-libs $(CHECKS_MACRO_LIBS) \
		--stream-netlist $(FLAT_STREAM_NETLIST) --stream-spef $(FLAT_STREAM_SPEF) --top-netlist $(FLAT_TOP_NETLIST) \
		--top-spef $(CHECKS_BUILD)/flat_selftest/none.spef > $(CHECKS_BUILD)/flat_selftest/missing.log 2>&1; then \
		echo "Flat timing self-test: passed without a SPEF"; exit 1; fi
	@grep "^FAIL flat-timing: cannot run: missing .*none.spef" $(CHECKS_BUILD)/flat_selftest/missing.log
	FLAT_DB=$(FLAT_STREAM_DB) FLAT_MACRO_LIBS="$(CHECKS_MACRO_LIBS)" FLAT_NETLIST=$(CHECKS_BUILD)/flat_selftest/gso_stream.v \
		FLAT_SPEF=$(CHECKS_BUILD)/flat_selftest/gso_stream.spef \
		openroad -exit -no_init -threads 1 scripts/flat_estimate.tcl > $(CHECKS_BUILD)/flat_selftest/gso_stream.log
	FLAT_DB=$(FLAT_TOP_DB) FLAT_MACRO_LIBS="$(CHECKS_MACRO_LIBS)" FLAT_NETLIST=$(CHECKS_BUILD)/flat_selftest/gso_top.v \
		FLAT_SPEF=$(CHECKS_BUILD)/flat_selftest/gso_top.spef \
		openroad -exit -no_init -threads 1 scripts/flat_estimate.tcl > $(CHECKS_BUILD)/flat_selftest/gso_top.log
	@if $(CHECKS_PYTHON) scripts/flat_run.py --report timing --out $(CHECKS_BUILD)/flat_selftest \
		--macro-libs $(CHECKS_MACRO_LIBS) --jobs $(FLAT_JOBS) \
		--stream-netlist $(CHECKS_BUILD)/flat_selftest/gso_stream.v --stream-spef tests/cases/flat_broken_spef.txt \
		--top-netlist $(CHECKS_BUILD)/flat_selftest/gso_top.v --top-spef $(CHECKS_BUILD)/flat_selftest/gso_top.spef \
		> $(CHECKS_BUILD)/flat_selftest/broken.log 2>&1; then \
		echo "Flat timing self-test: passed with a broken SPEF"; exit 1; fi
	@grep "^FAIL spef stitch: .*flat_broken_spef.txt line [0-9]*: cannot parse" $(CHECKS_BUILD)/flat_selftest/broken.log
	@grep "^FAIL flat-timing: cannot run: SPEF stitch failed" $(CHECKS_BUILD)/flat_selftest/broken.log
	@echo "Flat timing self-test: failed as expected"

# Insertion and skew of the flat clock trees
clock-report:
	$(CHECKS_PYTHON) scripts/flat_run.py --report clocks --out $(CHECKS_BUILD)/clock_report $(FLAT_INPUTS)

# The placed databases have no clock tree, so the report must fail on insertion
clock-report-selftest:
	@mkdir -p $(CHECKS_BUILD)/clock_selftest
	@echo "Clock report self-test: placed databases without a tree must fail"
	@if $(CHECKS_PYTHON) scripts/flat_run.py --report clocks --out $(CHECKS_BUILD)/clock_selftest \
		--macro-libs $(CHECKS_MACRO_LIBS) --estimated --stream-db $(FLAT_STREAM_DB) --top-db $(FLAT_TOP_DB) \
		> $(CHECKS_BUILD)/clock_selftest/clock_report.log 2>&1; then \
		echo "Clock report self-test: passed without a tree"; exit 1; fi
	@grep -E "^FAIL flat func slow: .* insertion [0-9.]+ ps over 595 ps" $(CHECKS_BUILD)/clock_selftest/clock_report.log | head -3
	@echo "Clock report self-test: failed as expected"

# Flat LVS
flat-lvs:
	$(CHECKS_PYTHON) scripts/flat_lvs.py --gds $(LVS_GDS) $(LVS_INPUTS) --out $(CHECKS_BUILD)/flat_lvs

# A copy of the GDS with one top wire cut must fail on exactly one open, and a
# copy with two neighbouring port pins joined on exactly one short
LVS_SELFTEST = $(CHECKS_BUILD)/flat_lvs_selftest
flat-lvs-selftest:
	@mkdir -p $(LVS_SELFTEST)
	@echo "Flat LVS self-test: one net cut and two nets shorted must each fail"
	$(CHECKS_PYTHON) scripts/flat_lvs.py --gds $(LVS_GDS) --out $(LVS_SELFTEST) --write-cut $(LVS_SELFTEST)/cut.gds
	@if $(CHECKS_PYTHON) scripts/flat_lvs.py --gds $(LVS_SELFTEST)/cut.gds $(LVS_INPUTS) --out $(LVS_SELFTEST)/cut \
		> $(LVS_SELFTEST)/cut.log 2>&1; then \
		echo "Flat LVS self-test: passed a GDS with a cut net"; exit 1; fi
	@grep -A1 "^Mismatch open: 1$$" $(LVS_SELFTEST)/cut.log
	@grep "^FAIL flat-lvs: 1 mismatch in 1 class" $(LVS_SELFTEST)/cut.log
	$(CHECKS_PYTHON) scripts/flat_lvs.py --gds $(LVS_GDS) --out $(LVS_SELFTEST) --write-short $(LVS_SELFTEST)/short.gds
	@if $(CHECKS_PYTHON) scripts/flat_lvs.py --gds $(LVS_SELFTEST)/short.gds $(LVS_INPUTS) --out $(LVS_SELFTEST)/short \
		> $(LVS_SELFTEST)/short.log 2>&1; then \
		echo "Flat LVS self-test: passed a GDS with two nets shorted"; exit 1; fi
	@grep -A1 "^Mismatch short: 1$$" $(LVS_SELFTEST)/short.log
	@grep "^FAIL flat-lvs: 1 mismatch in 1 class" $(LVS_SELFTEST)/short.log
	@echo "Flat LVS self-test: failed as expected"

# Partition port budgets against the rule (scripts/budget_derive.py): every
# figure of the partition's constraints and sign-off configuration from the
# measurements of the routed tops, 10 ps of margin on the demanding side
BUDGET_MEASURES = $(sort $(wildcard constraints/gso_stream/measured/*.csv))
.PHONY: budget-check budget-check-selftest
budget-check:
	python3 scripts/budget_derive.py --check $(BUDGET_MEASURES)

# The check must fail on constraints whose stream output minimum is the larger
# figure plus the margin (-10 ps) instead of the rule's -47 ps
budget-check-selftest:
	@mkdir -p $(CHECKS_BUILD)/budget_selftest
	sed 's/out_keep\[\*\] out_eop} 34 289 -47 811/out_keep[*] out_eop} 34 289 -10 811/' constraints/gso_stream/common.sdc \
		> $(CHECKS_BUILD)/budget_selftest/common.sdc
	@if python3 scripts/budget_derive.py --check --sdc $(CHECKS_BUILD)/budget_selftest/common.sdc $(BUDGET_MEASURES) \
		> $(CHECKS_BUILD)/budget_selftest/check.log 2>&1; then \
		echo "budget-check self-test: the check passed a wrong minimum"; exit 1; fi
	@grep "^FAIL budget derive: .*common.sdc: stream_output output_min is -10, the rule gives -47" $(CHECKS_BUILD)/budget_selftest/check.log
	@echo "budget-check self-test: failed as expected"
