# SCAN AND FOUR-STATE CHECKS
# Both read the RTL or the databases that the flow left and never rebuild a layout.
SCAN_WORK = build/scan_check
SCAN_STAGE ?= 6_final
SCAN_LANE_ODB ?= $(LANE_RESULTS)/$(SCAN_STAGE).odb
# The top's final database is the ECO's.
SCAN_TOP_ODB ?= $(if $(filter 6_final,$(SCAN_STAGE)),$(TOP_ECO_RESULTS),$(TOP_RESULTS))/$(SCAN_STAGE).odb
scan_run = FLOW_HOME=$(FLOW_HOME) LANE_ODB=$(SCAN_LANE_ODB) TOP_ODB=$(SCAN_TOP_ODB) tests/scan/run.sh

.PHONY: scan-check scan-check-lane scan-check-top scan-check-fails xcheck xcheck-lane xcheck-top xcheck-fails
scan-check scan-check-top scan-check-fails: TOP_LANE_VIEW_STAGE = routed

# SCAN SHIFT SIMULATION
# Every chain of the stitched netlist, the partition alone and the top with the partitions' netlists in place.
# SCAN_STAGE picks the databases, for example 3_place before the layouts are routed.
scan-check: scan-check-lane scan-check-top

scan-check-lane:
	$(scan_run) lane

scan-check-top:
	$(scan_run) top

# A copy of the partition's netlist with one chain tied low in the middle, one with two chains crossed, and a
# copy of the top's netlist with its chain 24 tied low must each fail in simulation, naming the chains. The top
# case takes as long as the top's own run.
scan-check-fails:
	mkdir -p $(SCAN_WORK)
	@if $(scan_run) lane break > $(SCAN_WORK)/scan_break.log; then \
		echo "scan-check-fails: a broken chain passed"; exit 1; fi
	grep -F 'SCAN FAIL: rdp_lane, chain 1 wrong in simulation' $(SCAN_WORK)/scan_break.log
	@if $(scan_run) lane swap > $(SCAN_WORK)/scan_swap.log; then \
		echo "scan-check-fails: two crossed chains passed"; exit 1; fi
	grep -F 'SCAN FAIL: rdp_lane, chain 0, chain 2 wrong in simulation' $(SCAN_WORK)/scan_swap.log
	@if $(scan_run) top break > $(SCAN_WORK)/scan_top_break.log; then \
		echo "scan-check-fails: a broken top chain passed"; exit 1; fi
	grep -F 'SCAN FAIL: rdp_top, chain 24 wrong in simulation' $(SCAN_WORK)/scan_top_break.log
	@echo "scan-check-fails: all three faults caught"

# FOUR-STATE RESET CHECK
xcheck: xcheck-lane xcheck-top

xcheck-lane:
	FLOW_HOME=$(FLOW_HOME) tests/xcheck/run.sh lane -- $(LANE_SOURCES)

xcheck-top:
	FLOW_HOME=$(FLOW_HOME) tests/xcheck/run.sh top -- $(TOP_SOURCES)

# A copy of the RTL without one reset must fail, naming the output that the missing reset leaves unknown.
xcheck-fails:
	mkdir -p $(SCAN_WORK)
	@if FLOW_HOME=$(FLOW_HOME) tests/xcheck/run.sh lane skip-reset -- $(LANE_SOURCES) > $(SCAN_WORK)/xcheck_lane_fault.log; then \
		echo "xcheck-fails: the lane passed without its write pointer reset"; exit 1; fi
	grep -E '^XCHECK FAIL: rdp_lane,.* burst_avail' $(SCAN_WORK)/xcheck_lane_fault.log
	@if FLOW_HOME=$(FLOW_HOME) tests/xcheck/run.sh top skip-reset -- $(TOP_SOURCES) > $(SCAN_WORK)/xcheck_top_fault.log; then \
		echo "xcheck-fails: the top passed without its rr_tag reset"; exit 1; fi
	grep -E '^XCHECK FAIL: rdp_top,.* rr0_tag' $(SCAN_WORK)/xcheck_top_fault.log
	@echo "xcheck-fails: both missing resets caught"
