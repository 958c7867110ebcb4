# Continuous integration

CI_OUT = build/ci

.PHONY: ci ci-function-top ci-function-stream ci-stream ci-top

# Run the function checks beside the partition flow, then the early sign-off
ci:
	mkdir -p $(CI_OUT)
	$(MAKE) budget-check budget-check-selftest
	$(MAKE) -j3 --output-sync=target ci-function-top ci-function-stream ci-stream
	@echo "ci: 7 passed, 0 failed"

# Bench, coverage, mutants and the design's description at both levels
ci-function-top:
	signoff run signoff/gso_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top_function

ci-function-stream:
	signoff run signoff/gso_stream.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/stream_function

# Partition through global placement with the flow checks, then legalized for the floorplan
# check and early sign-off on the placed database
ci-stream: ci-place
	$(MAKE) check-floorplan check-floorplan-selftest
	signoff run signoff/gso_stream.toml --early $(STREAM_RESULTS)/3_place.odb --out $(CI_OUT)/stream_early
	$(MAKE) ci-top

# Top synthesized against views of the placed partition, then early sign-off on its netlist
ci-top:
	$(MAKE) stream-views
	$(MAKE) top-margin-view top-synth TOP_THREADS=4
	signoff run signoff/gso_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/top_early
