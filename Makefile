FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
STAMP = $(PYTHON) flow/stamp.py
TOOL_VERSIONS = $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)

.PHONY: help
help:
	@echo "lane-synth lane-floorplan lane-place   lane partition flow; a stage reruns when its inputs change"
	@echo "lane-cts lane-route lane-final         clock tree, routing and GDS of the lane"
	@echo "lane-views                            LEF and one Liberty per corner under build/rdp_lane/views"
	@echo "lane-signoff                          the full sign-off run of the lane"
	@echo "lane-gray lane-gray-fails             Gray pointer report at SS and FF, and its expected failure"
	@echo "lane-check                            floorplan, scan and constraint checks on the placed lane"
	@echo "lane-check-fails                      the checks must catch a moved pin, a wrong layer and a bad SDC port"
	@echo "lane-early                            signoff --early on the placed lane"
	@echo "lane-image lane-final-image           picture of the placed lane, by unit, and of the routed lane"
	@echo "lane-times                            run time of every lane flow step"
	@echo "views views-check views-check-fails   hand-off views under build/views, their read-back check and its expected failures"
	@echo "integration integration-fails         generated tables of the integration notes, and their expected failures"
	@echo "signoff                               both levels to GDS, the sign-off command and the own checks (hours)"

# LANE PARTITION
include flow/rdp_lane/sources.mk

LANE_WORK = build/rdp_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/rdp_lane/base
LANE_REPORTS = $(LANE_WORK)/reports/asap7/rdp_lane/base
LANE_LOGS = $(LANE_WORK)/logs/asap7/rdp_lane/base
LANE_STAMPS = $(LANE_WORK)/stamps
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/rdp_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE_WORK) \
	NUM_CORES=$(NUM_CORES) LANE_SOURCES='$(LANE_SOURCES)' DONT_USE_CELLS='$(LANE_DONT_USE)'
LANE_SETTINGS = --setting 'NUM_CORES=$(NUM_CORES)' --setting 'LANE_SOURCES=$(LANE_SOURCES)' \
	--setting 'DONT_USE_CELLS=$(LANE_DONT_USE)' --setting '$(TOOL_VERSIONS)'

# Runs a script in openroad with every setting of the lane flow in its environment, logged in $(2).
lane_openroad = $(LANE_ORFS) --eval='lane-openroad: ; bash -o pipefail -c "$$(OPENROAD_CMD) -no_splash $(1) 2>&1 | tee $(2)"' lane-openroad

# Skips a stage whose stamp matches the content of its inputs and settings, else runs it and stamps it.
# $(1) stage, $(2) input files, $(3) result, $(4) command
define lane_stage
	@$(STAMP) check $(LANE_STAMPS)/$(1).sha256 --result $(3) $(LANE_SETTINGS) $(2); status=$$?; \
	if [ $$status = 0 ]; then \
		echo "$(1): up to date"; \
	elif [ $$status = 1 ]; then \
		$(4) && $(STAMP) commit $(LANE_STAMPS)/$(1).sha256; \
	else \
		exit $$status; \
	fi
endef

LANE_SYNTH_INPUTS = $(LANE_SOURCES) constraints/rdp_lane_func.sdc flow/rdp_lane/flow.sdc flow/rdp_lane/config.mk \
	flow/rdp_lane/sources.mk
LANE_FLOORPLAN_INPUTS = $(LANE_STAMPS)/synth.sha256 flow/rdp_lane/pins.tcl flow/rdp_lane/pdn.tcl \
	flow/rdp_lane/scan_swap.tcl flow/scan/swap.tcl flow/rdp_lane/rc.tcl
LANE_PLACE_INPUTS = $(LANE_STAMPS)/floorplan.sha256 flow/rdp_lane/scan_stitch.tcl flow/scan/stitch.tcl \
	flow/rdp_lane/supplies.tcl
LANE_CHECK_INPUTS = $(LANE_STAMPS)/place.sha256 flow/check_placed.tcl flow/check_constraints.tcl \
	constraints/rdp_lane_func.sdc constraints/rdp_lane_shift.sdc
LANE_CTS_INPUTS = $(LANE_STAMPS)/place.sha256 flow/rdp_lane/post_cts.tcl flow/rdp_lane/scan_reorder.tcl
LANE_ROUTE_INPUTS = $(LANE_STAMPS)/cts.sha256 flow/rdp_lane/grt_check.tcl
LANE_FINAL_INPUTS = $(LANE_STAMPS)/route.sha256
LANE_VIEWS_INPUTS = $(LANE_STAMPS)/final.sha256

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-signoff lane-gray lane-gray-fails lane-check lane-check-fails lane-early lane-image lane-final-image lane-times lane-clean
lane-synth:
	$(call lane_stage,synth,$(LANE_SYNTH_INPUTS),$(LANE_RESULTS)/1_synth.odb,\
		$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

lane-floorplan: lane-synth
	$(call lane_stage,floorplan,$(LANE_FLOORPLAN_INPUTS),$(LANE_RESULTS)/2_floorplan.odb,\
		$(LANE_ORFS) do-2_1_floorplan \
		&& $(call lane_openroad,$(CURDIR)/flow/rdp_lane/scan_swap.tcl,$(CURDIR)/$(LANE_LOGS)/2_1_scan_swap.log) \
		&& $(LANE_ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

lane-place: lane-floorplan
	$(call lane_stage,place,$(LANE_PLACE_INPUTS),$(LANE_RESULTS)/3_place.odb,\
		$(LANE_ORFS) do-place)
	$(MAKE) --no-print-directory lane-check

lane-cts: lane-place
	$(call lane_stage,cts,$(LANE_CTS_INPUTS),$(LANE_RESULTS)/4_cts.odb,\
		$(LANE_ORFS) do-cts)

# Detailed routing waits for the global route check: no overflow, setup nearly met, hold met.
lane-route: lane-cts
	$(call lane_stage,route,$(LANE_ROUTE_INPUTS),$(LANE_RESULTS)/5_route.odb,\
		$(LANE_ORFS) do-5_1_grt \
		&& $(call lane_openroad,$(CURDIR)/flow/rdp_lane/grt_check.tcl,$(CURDIR)/$(LANE_LOGS)/5_1_grt_check.log) \
		&& $(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

lane-final: lane-route
	$(call lane_stage,final,$(LANE_FINAL_INPUTS),$(LANE_RESULTS)/6_final.gds,\
		$(LANE_ORFS) do-finish do-gds)

# PARTITION VIEWS
# Each corner is written in a session of its own, because with both loaded the fast model takes the
# slow clock-to-output. The SDC loses set_driving_cell, which the model would count into every arc.
LANE_VIEWS = $(LANE_WORK)/views
LANE_VIEW_SESSION = $(LANE_WORK)/view_session
LANE_VIEW_RESULTS = $(LANE_VIEW_SESSION)/results/asap7/rdp_lane/base
lane_view = rm -rf $(LANE_VIEW_SESSION) && mkdir -p $(LANE_VIEW_RESULTS) $(LANE_VIEWS) \
	&& cp $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef $(LANE_VIEW_RESULTS)/ \
	&& grep -v '^set_driving_cell' $(LANE_RESULTS)/6_final.sdc > $(LANE_VIEW_RESULTS)/6_final.sdc \
	&& $(LANE_ORFS) WORK_HOME=$(CURDIR)/$(LANE_VIEW_SESSION) CORNERS=$(1) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' \
		do-generate_abstract \
	&& cp $(LANE_VIEW_RESULTS)/rdp_lane_$(1).lib $(LANE_VIEW_RESULTS)/rdp_lane.lef $(LANE_VIEWS)/

lane-views: lane-final
	$(call lane_stage,views,$(LANE_VIEWS_INPUTS),$(LANE_VIEWS)/rdp_lane_typical.lib,\
		$(call lane_view,slow) && $(call lane_view,fast) && $(call lane_view,typical))

# Sign-off's thread count changes no result, so make signoff can give the partition's run fewer threads.
# LANE_SIGNOFF_ARGS takes --record, or --only while working.
SIGNOFF_THREADS ?= $(NUM_CORES)
LANE_SIGNOFF_ARGS ?=
lane-signoff: lane-final
	signoff run signoff/rdp_lane.toml -j $(SIGNOFF_THREADS) --out build/signoff/rdp_lane $(LANE_SIGNOFF_ARGS)

# GRAY POINTERS
# Every pointer bit at SS and FF, from the routed database and its extracted parasitics. The second
# target must see the report fail on a limit of 10 ps. Neither rebuilds the layout.
lane-gray:
	GRAY_CORNER=slow $(call lane_openroad,$(CURDIR)/flow/gray_report.tcl,$(CURDIR)/$(LANE_REPORTS)/gray_slow.txt)
	GRAY_CORNER=fast $(call lane_openroad,$(CURDIR)/flow/gray_report.tcl,$(CURDIR)/$(LANE_REPORTS)/gray_fast.txt)

lane-gray-fails:
	@if GRAY_CORNER=slow GRAY_MAX_PS=10 $(call lane_openroad,$(CURDIR)/flow/gray_report.tcl,$(LANE_CASES)/gray_10ps.txt) \
		> /dev/null; then echo "lane-gray-fails: a limit of 10 ps passed"; exit 1; fi
	grep -F 'GRAY REPORT FAILED' $(LANE_CASES)/gray_10ps.txt

lane-check:
	$(call lane_stage,check,$(LANE_CHECK_INPUTS),$(LANE_REPORTS)/lane_checks.txt,\
		$(call lane_openroad,$(CURDIR)/flow/check_placed.tcl,$(CURDIR)/$(LANE_LOGS)/check_placed.log) \
		&& CHECK_MODE=func $(call lane_openroad,$(CURDIR)/flow/check_constraints.tcl,$(CURDIR)/$(LANE_LOGS)/check_func.log) \
		&& CHECK_MODE=shift $(call lane_openroad,$(CURDIR)/flow/check_constraints.tcl,$(CURDIR)/$(LANE_LOGS)/check_shift.log) \
		&& CHECK_MODE=func CHECK_STAGE=3_3_place_gp \
			$(call lane_openroad,$(CURDIR)/flow/check_constraints.tcl,$(CURDIR)/$(LANE_LOGS)/check_func_gp.log))

# The checks must fail on a pin moved to the wrong edge, a signal layer above M5 and a port that matches nothing.
LANE_CASES = $(CURDIR)/$(LANE_WORK)/cases
lane-check-fails:
	mkdir -p $(LANE_CASES)
	CHECK_ODB=$(LANE_CASES)/moved_pin.odb \
		$(call lane_openroad,$(CURDIR)/tests/cases/lane_moved_pin.tcl,$(LANE_CASES)/moved_pin_make.log)
	@if CHECK_ODB=$(LANE_CASES)/moved_pin.odb CHECK_REPORT=$(LANE_CASES)/moved_pin.txt \
		$(call lane_openroad,$(CURDIR)/flow/check_placed.tcl,$(LANE_CASES)/moved_pin.log) > /dev/null; then \
		echo "lane-check-fails: a moved pin passed the checks"; exit 1; fi
	grep -F 'phy_dq[5] is on the north edge' $(LANE_CASES)/moved_pin.log
	@if CHECK_REPORT=$(LANE_CASES)/wrong_layer.txt \
		$(call lane_openroad,$(CURDIR)/flow/check_placed.tcl,$(LANE_CASES)/wrong_layer.log) MAX_ROUTING_LAYER=M6 > /dev/null; then \
		echo "lane-check-fails: MAX_ROUTING_LAYER=M6 passed the checks"; exit 1; fi
	grep -F 'MAX_ROUTING_LAYER is M6' $(LANE_CASES)/wrong_layer.log
	@if CHECK_MODE=func CHECK_SDC=$(CURDIR)/tests/cases/lane_no_match.sdc \
		$(call lane_openroad,$(CURDIR)/flow/check_constraints.tcl,$(LANE_CASES)/no_match.log) > /dev/null; then \
		echo "lane-check-fails: a port that matches nothing passed the checks"; exit 1; fi
	grep -F 'phy_strobe' $(LANE_CASES)/no_match.log | grep -F FAIL
	@echo "lane-check-fails: all three faults caught"

lane-early:
	signoff run signoff/rdp_lane.toml -j $(NUM_CORES) --early $(LANE_RESULTS)/3_place.odb --out build/signoff_lane_early

lane-image:
	$(call lane_openroad,$(CURDIR)/flow/rdp_lane/image.tcl,$(CURDIR)/$(LANE_LOGS)/image.log)
	$(LANE_ORFS) --eval='lane-image: ; IMAGE_LEFS="$$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS)" \
		IMAGE_DEF=$$(RESULTS_DIR)/3_place.def IMAGE_PNG=$$(REPORTS_DIR)/lane_placed.png \
		klayout -b -r $(CURDIR)/flow/rdp_lane/image.py' lane-image

# The final report's routing picture, reduced to a size that can be committed.
lane-final-image:
	convert $(LANE_REPORTS)/final_routing.webp.png -resize 400x -colors 64 $(LANE_REPORTS)/lane_final.png

lane-times:
	$(LANE_ORFS) elapsed

lane-clean:
	rm -rf $(LANE_WORK)

include flow/rdp_top/top.mk
include flow/views.mk
include flow/integration.mk

# FULL SIGN-OFF
# From a clean checkout: the partition and the top to GDS, then the sign-off command at both levels and the
# project's own checks on the routed top. It takes hours. The partition's sign-off and Gray report run beside
# the top's back end, and the top's checks beside its sign-off run. Each step logs to
# build/signoff_steps/STEP.log and adds its wall time and exit status to times.txt there. Every check runs
# even when another fails, and the target fails at the end if any did.
SIGNOFF_STEPS_LOG = build/signoff_steps
# $(1) step, $(2) settings of the step
signoff_step = start=$$(date +%s); \
	$(MAKE) --no-print-directory $(1) TOP_LANE_VIEW_STAGE=routed $(2) > $(SIGNOFF_STEPS_LOG)/$(1).log 2>&1; \
	status=$$?; echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(SIGNOFF_STEPS_LOG)/times.txt; \
	[ $$status = 0 ] || { echo "make signoff: $(1) failed, see $(SIGNOFF_STEPS_LOG)/$(1).log"; tail -5 $(SIGNOFF_STEPS_LOG)/$(1).log; }; \
	[ $$status = 0 ]
.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_STEPS_LOG) && mkdir -p $(SIGNOFF_STEPS_LOG)
	@$(call signoff_step,lane-views,)
	@$(call signoff_step,views-lane,)
	@{ $(call signoff_step,top-eco,); } & \
	{ $(call signoff_step,lane-signoff,SIGNOFF_THREADS=4) ; $(call signoff_step,lane-gray,); } & \
	wait
	@grep -q '^top-eco .*exit 0$$' $(SIGNOFF_STEPS_LOG)/times.txt
	@{ $(call signoff_step,top-signoff,); } & \
	{ $(call signoff_step,top-clocks,) ; $(call signoff_step,scan-check,); } & \
	{ $(call signoff_step,flat-timing,) ; $(call signoff_step,xcheck,); } & \
	wait
	@cat $(SIGNOFF_STEPS_LOG)/times.txt
	@if grep -v 'exit 0$$' $(SIGNOFF_STEPS_LOG)/times.txt; then echo "make signoff: the steps above failed"; exit 1; fi
	@echo "make signoff: every step passed"

include flow/flat.mk
include tests/scan.mk
include tests/ci.mk
