# CONTINUOUS INTEGRATION
# The whole of it is `make ci`; each step stops the run when it fails.
CI_OUT = build/ci

.PHONY: ci ci-model ci-function ci-lane ci-top model
ci: ci-model ci-function ci-lane ci-top

ci-model:
	$(PYTHON) -m unittest tests/test_model.py

ci-function:
	signoff run signoff/rdp_top.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top_function
	signoff run signoff/rdp_lane.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/lane_function

ci-lane:
	$(MAKE) --no-print-directory lane-place
	$(MAKE) --no-print-directory lane-check-fails
	signoff run signoff/rdp_lane.toml -j $(NUM_CORES) --early $(LANE_RESULTS)/3_place.odb --out $(CI_OUT)/lane_early

ci-top:
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/rdp_top.toml -j $(NUM_CORES) --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/top_early

# PROTOCOL MODELS
# Outside CI: each model takes a minute or two.
model:
	model/murphi/run.sh

# CHANNEL UNIT BENCH
# Outside CI: one channel with its return port on the kit's cell models.
.PHONY: channel
channel:
	FLOW_HOME=$(FLOW_HOME) tests/channel/run.sh
