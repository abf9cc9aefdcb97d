# TOP
# The top is built on one of two sets of partition views: early views written here from the placed partition,
# which CI uses because it does not route the partition, or the routed partition's own views. Each set has
# its own work folder, so that switching between them never rebuilds the other. The back-end targets and
# sign-off take the routed views unless TOP_LANE_VIEW_STAGE=early is given on the command line.
TOP_LANE_VIEW_STAGE ?= early
top_routed = $(filter routed,$(TOP_LANE_VIEW_STAGE))
TOP_EARLY_VIEWS = build/rdp_top/lane_views
TOP_LANE_VIEWS = $(if $(top_routed),$(LANE_WORK)/views,$(TOP_EARLY_VIEWS))
TOP_LANE_GDS = $(if $(top_routed),$(LANE_RESULTS)/6_final.gds)
TOP_WORK = $(if $(top_routed),build/rdp_top,build/rdp_top/early)
TOP_RESULTS = $(TOP_WORK)/results/asap7/rdp_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/rdp_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/rdp_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_SOURCES ?= $(wildcard rtl/*.sv)
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/rdp_top/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) NUM_CORES=$(NUM_CORES) \
	TOP_SOURCES='$(abspath $(TOP_SOURCES))' LANE_VIEWS=$(CURDIR)/$(TOP_LANE_VIEWS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	LANE_GDS='$(if $(TOP_LANE_GDS),$(CURDIR)/$(TOP_LANE_GDS))'
# Threads are pinned per stage, since a stage repeats exactly only at a fixed count. The detailed route takes
# most of the time and gets 12, as does each ECO round, whose last session routes again.
TOP_CORES_route = 12
TOP_CORES_eco = 12
TOP_CORES_eco2 = 12
TOP_CORES_eco3 = 12
top_cores = $(or $(TOP_CORES_$(1)),$(NUM_CORES))
TOP_SETTINGS = --setting 'TOP_SOURCES=$(TOP_SOURCES)' \
	--setting 'DONT_USE_CELLS=$(TOP_DONT_USE)' --setting '$(TOOL_VERSIONS)'
TOP_LANE_VIEW_FILES = $(TOP_LANE_VIEWS)/rdp_lane.lef $(TOP_LANE_VIEWS)/rdp_lane_slow.lib $(TOP_LANE_VIEWS)/rdp_lane_fast.lib \
	$(TOP_LANE_VIEWS)/rdp_lane_typical.lib

top-cts top-grt top-route top-final top-eco top-signoff top-clocks top-clocks-fails top-final-image: TOP_LANE_VIEW_STAGE = routed

# The ECO's shift sessions time the partitions by their shift views (make views-lane), which carry the lane
# chains' arcs against the partition's scan_clk pin, so that hold repair sees the lane chain outputs as flat
# timing does. The tree and global route stages keep the functional views in shift: with the shift views
# their hold repair ran out of buffers (RSZ-0060, 8,554 added) on the PHY inputs, whose shift budget counts
# from the lane clock ports while the shift views time them against scan_clk. The early flow has no shift
# views and its ECO reads the functional ones.
TOP_LANE_SHIFT_VIEWS = build/views/rdp_lane
TOP_LANE_SHIFT_FILES = $(if $(top_routed),$(TOP_LANE_SHIFT_VIEWS)/rdp_lane_slow_shift.lib $(TOP_LANE_SHIFT_VIEWS)/rdp_lane_fast_shift.lib)
# Sign-off's variables for the partition's views: on the routed partition, shift is timed by its hand-off
# shift views (signoff/rdp_top.toml, Corners); early, by the functional views alone.
TOP_SIGNOFF_VIEWS = -D lane_views=$(TOP_LANE_VIEWS) \
	$(if $(top_routed),-D shift_views=$(TOP_LANE_SHIFT_VIEWS) -D shift_suffix=_shift)
top_shift_libs = $(if $(top_routed),SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $(CURDIR)/$(TOP_LANE_SHIFT_VIEWS)/rdp_lane_slow_shift.lib $$(SRAM_LIB)' \
	FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(CURDIR)/$(TOP_LANE_SHIFT_VIEWS)/rdp_lane_fast_shift.lib $$(SRAM_LIB)')

# Runs a script in openroad with every setting of the top flow in its environment, logged in $(2).
top_openroad = $(TOP_ORFS) --eval='top-openroad: ; bash -o pipefail -c "$$(OPENROAD_CMD) -no_splash $(1) 2>&1 | tee $(2)"' top-openroad
# The same with the partition's shift views, for a session in shift.
top_openroad_shift = $(TOP_ORFS) $(top_shift_libs) \
	--eval='top-openroad: ; bash -o pipefail -c "$$(OPENROAD_CMD) -no_splash $(1) 2>&1 | tee $(2)"' top-openroad
# The same in the ECO's flow variant, whose results are the final ones.
top_openroad_final = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) \
	--eval='top-openroad: ; bash -o pipefail -c "$$(OPENROAD_CMD) -no_splash $(1) 2>&1 | tee $(2)"' top-openroad

# Skips a stage whose stamp matches the content of its inputs and settings, else runs it and stamps it.
# $(1) stage, $(2) input files, $(3) result, $(4) command
define top_stage
	@$(STAMP) check $(TOP_STAMPS)/$(1).sha256 --result $(3) --setting 'NUM_CORES=$(call top_cores,$(1))' $(TOP_SETTINGS) $(2); \
	status=$$?; \
	if [ $$status = 0 ]; then \
		echo "top $(1): up to date"; \
	elif [ $$status = 1 ]; then \
		$(4) && $(STAMP) commit $(TOP_STAMPS)/$(1).sha256; \
	else \
		exit $$status; \
	fi
endef

TOP_SYNTH_INPUTS = $(TOP_SOURCES) $(TOP_LANE_VIEW_FILES) constraints/rdp_top_func.sdc flow/rdp_top/flow.sdc \
	flow/rdp_top/config.mk flow/rdp_top/synth_keep.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.sha256 flow/rdp_top/floorplan.py flow/rdp_top/floorplan.tcl \
	flow/rdp_top/macros.tcl flow/rdp_top/pins.tcl flow/rdp_top/tapcell.tcl flow/rdp_top/pdn.tcl \
	flow/rdp_top/scan_swap.tcl flow/rdp_top/layer_rc.tcl flow/scan/swap.tcl
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.sha256 flow/rdp_top/scan_stitch.tcl flow/scan/stitch.tcl \
	flow/rdp_top/supplies.tcl
TOP_CHECK_INPUTS = $(TOP_STAMPS)/place.sha256 flow/rdp_top/check.tcl \
	constraints/rdp_top_func.sdc constraints/rdp_top_shift.sdc
TOP_CTS_INPUTS = $(TOP_STAMPS)/place.sha256 flow/rdp_top/clock_tree.tcl flow/rdp_top/post_cts.tcl \
	flow/rdp_top/trunk_nets.tcl flow/rdp_top/trunk_balance.tcl flow/rdp_top/clock_arrivals.tcl \
	flow/rdp_lane/scan_reorder.tcl flow/rdp_top/shift_hold.tcl flow/shift_gates.sdc \
	constraints/rdp_top_func.sdc constraints/rdp_top_shift.sdc flow/rdp_top/flow.sdc
TOP_GRT_INPUTS = $(TOP_STAMPS)/cts.sha256 flow/rdp_top/global_route.tcl flow/rdp_top/grt_hold.tcl flow/rdp_top/grt_setup.tcl \
	flow/rdp_top/grt_check.tcl flow/rdp_top/trunk_nets.tcl flow/rdp_top/trunk_route.tcl flow/rdp_top/trunk_retrim.tcl \
	flow/rdp_top/trunk_balance.tcl flow/rdp_top/clock_arrivals.tcl flow/shift_gates.sdc \
	constraints/rdp_top_func.sdc constraints/rdp_top_shift.sdc
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/grt.sha256 flow/rdp_top/trunk_nets.tcl flow/rdp_top/trunk_hold.tcl \
	flow/rdp_top/trunk_release.tcl
TOP_FINAL_INPUTS = $(TOP_STAMPS)/route.sha256 flow/rdp_top/final_names.tcl $(TOP_LANE_GDS)
TOP_ECO_INPUTS = flow/rdp_top/eco.tcl flow/rdp_top/spef_drop.py flow/shift_gates.sdc flow/rdp_top/global_route.tcl \
	constraints/rdp_top_func.sdc constraints/rdp_top_shift.sdc flow/rdp_top/trunk_nets.tcl constraints/rdp_shift_lane_ports.sdc \
	$(TOP_LANE_SHIFT_FILES)
TOP_ECO_FINAL_INPUTS = flow/rdp_top/final_names.tcl $(TOP_LANE_GDS)

.PHONY: top-lane-views top-synth top-floorplan top-place top-check top-cts top-grt top-route top-final top-eco top-signoff \
	top-clocks top-clocks-fails top-image top-final-image top-early top-times top-clean

# EARLY PARTITION VIEWS
# Until the partition is routed, its views come from its placed database, one corner per session, and every
# figure that rests on them is an estimate. The SDC loses set_driving_cell, which would count a port driver
# into every arc of the model.
TOP_LANE_ABSTRACT = build/rdp_top/lane_abstract
$(TOP_EARLY_VIEWS)/rdp_lane.lef: $(LANE_RESULTS)/3_place.odb
	rm -rf $(TOP_LANE_ABSTRACT) && mkdir -p $(TOP_LANE_ABSTRACT)/results/asap7/rdp_lane/base $(TOP_EARLY_VIEWS)
	cp $(LANE_RESULTS)/3_place.odb $(TOP_LANE_ABSTRACT)/results/asap7/rdp_lane/base/
	grep -v '^set_driving_cell' $(LANE_RESULTS)/3_place.sdc > $(TOP_LANE_ABSTRACT)/results/asap7/rdp_lane/base/3_place.sdc
	for corner in slow typical fast; do \
		$(LANE_ORFS) WORK_HOME=$(CURDIR)/$(TOP_LANE_ABSTRACT) ABSTRACT_SOURCE=3_place CORNERS=$$corner \
			TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' do-generate_abstract || exit 1; \
		cp $(TOP_LANE_ABSTRACT)/results/asap7/rdp_lane/base/rdp_lane_$$corner.lib $(TOP_EARLY_VIEWS)/; \
	done
	cp $(TOP_LANE_ABSTRACT)/results/asap7/rdp_lane/base/rdp_lane.lef $(TOP_EARLY_VIEWS)/

# The routed views and GDS are only checked here, never rebuilt, because the partition's flow owns them
# (make lane-views).
top-lane-views:
	@if [ -n "$(top_routed)" ]; then \
		for view in $(TOP_LANE_VIEW_FILES) $(TOP_LANE_GDS) $(TOP_LANE_SHIFT_FILES); do \
			[ -f $$view ] || { echo "top: $$view is missing; run make lane-views and make views-lane first"; exit 1; }; \
		done; \
	else \
		$(MAKE) --no-print-directory $(TOP_EARLY_VIEWS)/rdp_lane.lef; \
	fi

top-synth: top-lane-views
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),$(TOP_RESULTS)/1_synth.odb,\
		$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_RESULTS)/2_floorplan.odb,\
		$(TOP_ORFS) do-floorplan)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_RESULTS)/3_place.odb,\
		$(TOP_ORFS) do-place)
	$(MAKE) --no-print-directory top-check TOP_LANE_VIEW_STAGE=$(TOP_LANE_VIEW_STAGE)

# The placed top must have every endpoint constrained, every SDC name matched, legal macros and every supply pin joined.
top-check:
	$(call top_stage,check,$(TOP_CHECK_INPUTS),$(TOP_REPORTS)/top_checks_shift.txt,\
		TOP_CHECK_MODE=func $(call top_openroad,$(CURDIR)/flow/rdp_top/check.tcl,$(CURDIR)/$(TOP_LOGS)/top_check_func.log) \
		&& TOP_CHECK_MODE=shift $(call top_openroad,$(CURDIR)/flow/rdp_top/check.tcl,$(CURDIR)/$(TOP_LOGS)/top_check_shift.log))

top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_INPUTS),$(TOP_RESULTS)/4_cts.odb,\
		$(TOP_ORFS) do-cts \
		&& $(call top_openroad,$(CURDIR)/flow/rdp_top/shift_hold.tcl,$(CURDIR)/$(TOP_LOGS)/4_2_shift_hold.log))

# The trunk is routed first, in the stage's own hook. The branch balance, cfg_clk and the stock repair then
# run on the routed trunk in a session of their own, since the routing session sees the trunk without wire.
# Hold is repaired on the sign-off constraints of each mode, then functional setup without removing buffers.
# Detailed routing waits for the global route check: no overflow, setup nearly met, hold met.
top-grt: top-cts
	$(call top_stage,grt,$(TOP_GRT_INPUTS),$(TOP_RESULTS)/5_1_grt.odb,\
		$(TOP_ORFS) do-5_1_grt \
		&& $(call top_openroad,$(CURDIR)/flow/rdp_top/trunk_retrim.tcl,$(CURDIR)/$(TOP_LOGS)/5_1_grt_retrim.log) \
		&& TOP_CHECK_MODE=func $(call top_openroad,$(CURDIR)/flow/rdp_top/grt_hold.tcl,$(CURDIR)/$(TOP_LOGS)/5_1_grt_hold_func.log) \
		&& TOP_CHECK_MODE=shift $(call top_openroad,$(CURDIR)/flow/rdp_top/grt_hold.tcl,$(CURDIR)/$(TOP_LOGS)/5_1_grt_hold_shift.log) \
		&& $(call top_openroad,$(CURDIR)/flow/rdp_top/grt_setup.tcl,$(CURDIR)/$(TOP_LOGS)/5_1_grt_setup.log) \
		&& TOP_CHECK_MODE=func $(call top_openroad,$(CURDIR)/flow/rdp_top/grt_check.tcl,$(CURDIR)/$(TOP_LOGS)/5_1_grt_check_func.log) \
		&& TOP_CHECK_MODE=shift $(call top_openroad,$(CURDIR)/flow/rdp_top/grt_check.tcl,$(CURDIR)/$(TOP_LOGS)/5_1_grt_check_shift.log))

top-route: top-grt
	$(call top_stage,route,$(TOP_ROUTE_INPUTS),$(TOP_RESULTS)/5_route.odb,\
		$(TOP_ORFS) NUM_CORES=$(TOP_CORES_route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Instances named like a bus bit are renamed before the final views are written (final_names.tcl).
top-final: top-route
	$(call top_stage,final,$(TOP_FINAL_INPUTS),$(TOP_RESULTS)/6_final.gds,\
		$(TOP_ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/rdp_top/final_names.tcl do-finish do-gds)

# POST-ROUTE ECO
# The routed top is repaired on the parasitics that sign-off extracts from it, in sessions of eco.tcl that
# each read the database of the one before:
#   clocks      clock gates and leaf buffers over the register clock slew limit, at TT alone, the corner of
#               sign-off's limit
#   func        port buffers, clock gates and leaf buffers over the clock slew limit, design repair, setup
#               and hold, at SS and FF
#   shift_fast  design repair and hold in shift, at FF alone
#   shift_slow  hold in shift, at SS alone
#   setup       functional setup by sizing and new buffers only, which keeps both modes' hold buffers
#   route       the changed nets and those under the trunk's rule, globally and then in detail
# The shift sessions load one corner each, as sign-off does, because the SDC's reference register for the
# scan ports is the one nearest the mean clock arrival at every loaded corner. The result is a flow variant
# of its own, eco, with its own final views and GDS and a copy of the synthesized netlist, since sign-off
# reads both from one folder.
# A second round repairs what the first round's own route left, on sign-off's extraction of its result. The
# top's final views are the second round's.
TOP_ECO_SETUP_MARGIN = 20
TOP_ECO_HOLD_MARGIN = 15
# Run 016's one round closed setup, hold and slew. On run 027 the first round's own route left setup at
# -9.2 ps at SS, shift hold at -0.6 ps and three register clocks at 68.6 ps of slew on sign-off's extraction,
# so a second round, eco2, repairs the first round's result once more.
# On run 031 the second round's own route left setup at -2.3 ps at SS on one rrC_ready endpoint (the round
# had read +13.1 ps against sign-off's reference register), three register clocks of one deskew window at
# 61.1 ps of slew at TT (their gate resized at SS in func_slow, where TT is not loaded, and its net routed
# again), and one M3 corner 20 nm from the trunk, so a third round, eco3, repairs the second round's result
# on sign-off's extraction of it, with the same settings.
TOP_ECO_ROUNDS = eco eco2 eco3
# The second round repairs each corner alone (func_slow, func_fast, setup at SS, then hold at SS and at FF
# again): with SS and FF loaded together, the SDC's reference register for the port budgets is the one nearest
# the mean arrival over both, and the first try of this round on run 027 then read the rrC_ready paths into
# the return ports at -7.1 ps at SS and worse with each pass, where sign-off reads the rrC_ready budget at
# +20.2 ps. Each setup and hold repair is followed by three passes of loading sign-off's extraction again and
# repairing again, since a repair judges the nets it changes on placement estimates (RELOADS in eco.tcl).
# The second round's setup margin is 30 ps: on run 030 its setup session's repair reached its margin on
# its own estimates, the next load of sign-off's extraction read 6.9 ps less, and the route took another
# 14.3 ps off the rrC_ready paths, so that a margin of 20 ps left them 1.1 ps short on sign-off's extraction
# against the same reference register.
TOP_ECO_SPLIT_eco2 = 1
TOP_ECO_OPTIONS_eco2 = TOP_ECO_SPLIT=1 TOP_ECO_RELOAD_PASSES=3 TOP_ECO_SETUP_MARGIN=30
TOP_ECO_SPLIT_eco3 = $(TOP_ECO_SPLIT_eco2)
TOP_ECO_OPTIONS_eco3 = $(TOP_ECO_OPTIONS_eco2)
TOP_ECO_VARIANT = $(lastword $(TOP_ECO_ROUNDS))
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/rdp_top/$(TOP_ECO_VARIANT)
TOP_ECO_REPORTS = $(TOP_WORK)/reports/asap7/rdp_top/$(TOP_ECO_VARIANT)
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/rdp_top/$(TOP_ECO_VARIANT)
# A round's detailed route can find a pin of an unchanged net without an access point (DRT-1231); the
# round's file of such pins has those nets routed again as well.
top_eco_pins = $(wildcard $(CURDIR)/flow/rdp_top/$(1)_reroute_pins.txt)
# $(1) session, $(2) corners, $(3) round, $(4) results of the database it repairs
top_eco_session = TOP_ECO_STEP=$(1) TOP_ECO_DIR=$(CURDIR)/$(TOP_WORK)/$(3) TOP_ECO_INPUT=$(CURDIR)/$(4)/6_final.odb \
	TOP_ECO_REROUTE_PINS='$(call top_eco_pins,$(3))' \
	TOP_ECO_PARASITICS=$(CURDIR)/$(TOP_WORK)/$(3)/signoff/parasitics \
	TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_OPTIONS_$(3)) \
	$(if $(and $(filter shift_%,$(1)),$(top_routed)),TOP_ECO_SHIFT_VIEWS=1) \
	$(call $(if $(filter shift_%,$(1)),top_openroad_shift,top_openroad),$(CURDIR)/flow/rdp_top/eco.tcl,$(CURDIR)/$(TOP_WORK)/$(3)/$(1).log) \
	CORNERS='$(2)' NUM_CORES=$(call top_cores,$(3)) \
	$(if $(filter clocks,$(1)),TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(CURDIR)/$(TOP_LANE_VIEWS)/rdp_lane_typical.lib $$(SRAM_LIB)')

# The route session, up to four times: a session whose detailed route stops on a pin without an access point
# (DRT-1231) adds the pin to the round's route_found_pins.txt (and to route_new_pins.txt) and fails, and the
# next one routes that pin's net again as well (eco.tcl, route); any other failure ends the round.
# $(1) round, $(2) results of the database it repairs
top_eco_route = { for attempt in 1 2 3 4; do \
	rm -f $(TOP_WORK)/$(1)/route_new_pins.txt; \
	$(call top_eco_session,route,slow fast,$(1),$(2)) && break; \
	[ $$attempt -lt 4 ] && [ -s $(TOP_WORK)/$(1)/route_new_pins.txt ] || exit 1; \
	cp $(TOP_WORK)/$(1)/route.log $(TOP_WORK)/$(1)/route_$$attempt.log; \
	done; }

# $(1) round, $(2) results of the database it repairs; the round's results are the flow variant $(1).
define top_eco_round
	$(call top_stage,$(1),$(TOP_STAMPS)/$(3).sha256 $(TOP_ECO_INPUTS) $(wildcard flow/rdp_top/$(1)_reroute_pins.txt) \
		$(if $(TOP_ECO_OPTIONS_$(1)),--setting 'TOP_ECO_OPTIONS=$(TOP_ECO_OPTIONS_$(1))'),$(TOP_WORK)/results/asap7/rdp_top/$(1)/6_1_fill.odb,\
		rm -rf $(TOP_WORK)/$(1) $(TOP_WORK)/results/asap7/rdp_top/$(1) \
		&& mkdir -p $(TOP_WORK)/$(1) $(TOP_WORK)/results/asap7/rdp_top/$(1) \
		&& signoff run signoff/rdp_top.toml -j $(NUM_CORES) --only parasitics $(TOP_SIGNOFF_VIEWS) \
			-D results=$(2) --out $(TOP_WORK)/$(1)/signoff \
		&& $(call top_eco_session,clocks,typical,$(1),$(2)) \
		$(if $(TOP_ECO_SPLIT_$(1)),\
		&& $(call top_eco_session,func_slow,slow,$(1),$(2)) \
		&& $(call top_eco_session,func_fast,fast,$(1),$(2)) \
		&& $(call top_eco_session,shift_fast,fast,$(1),$(2)) \
		&& $(call top_eco_session,shift_slow,slow,$(1),$(2)) \
		&& $(call top_eco_session,setup,slow,$(1),$(2)) \
		&& $(call top_eco_session,hold_slow,slow,$(1),$(2)) \
		&& $(call top_eco_session,hold_fast,fast,$(1),$(2)),\
		&& $(call top_eco_session,func,slow fast,$(1),$(2)) \
		&& $(call top_eco_session,shift_fast,fast,$(1),$(2)) \
		&& $(call top_eco_session,shift_slow,slow,$(1),$(2)) \
		&& $(call top_eco_session,setup,slow fast,$(1),$(2))) \
		&& $(call top_eco_route,$(1),$(2)) \
		&& cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/results/asap7/rdp_top/$(1)/ \
		&& cp $(TOP_RESULTS)/6_final.sdc $(TOP_WORK)/results/asap7/rdp_top/$(1)/5_route.sdc \
		&& cp $(TOP_RESULTS)/6_final.sdc $(TOP_WORK)/results/asap7/rdp_top/$(1)/6_1_fill.sdc \
		&& cp $(TOP_WORK)/$(1)/route.odb $(TOP_WORK)/results/asap7/rdp_top/$(1)/6_1_fill.odb)
	$(call top_stage,$(1)_final,$(TOP_STAMPS)/$(1).sha256 $(TOP_ECO_FINAL_INPUTS),$(TOP_WORK)/results/asap7/rdp_top/$(1)/6_final.gds,\
		$(TOP_ORFS) FLOW_VARIANT=$(1) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/rdp_top/final_names.tcl \
			do-6_final.sdc do-6_report do-gds)
endef

top-eco: top-final
	$(call top_eco_round,eco,$(TOP_RESULTS),final)
	$(if $(filter eco2,$(TOP_ECO_ROUNDS)),$(call top_eco_round,eco2,$(TOP_WORK)/results/asap7/rdp_top/eco,eco_final))
	$(if $(filter eco3,$(TOP_ECO_ROUNDS)),$(call top_eco_round,eco3,$(TOP_WORK)/results/asap7/rdp_top/eco2,eco2_final))

# CLOCK REPORT
# Insertion and skew of core_clk over the top's registers, the SRAM pins and the partitions' registers (pin
# arrival plus the view's insertion), against 595 ps, 100 ps and 445 ps to the partition pins at SS.
# TOP_CLOCK_STAGE picks the database: 4_cts, 5_1_grt or 6_final, which is the ECO's. The second target must see the report
# fail on a skew limit of 10 ps.
TOP_CLOCK_STAGE ?= 6_final
# The final database is timed on its own final SPEF, which matches sign-off's extraction (run 013).
top_clock_spef = $(if $(filter 6_final,$(TOP_CLOCK_STAGE)),TOP_CLOCK_SPEF=$(CURDIR)/$(TOP_ECO_RESULTS)/6_final.spef)
top_clock_openroad = $(if $(filter 6_final,$(TOP_CLOCK_STAGE)),$(call top_openroad_final,$(1),$(2)),$(call top_openroad,$(1),$(2)))
top-clocks:
	TOP_CLOCK_STAGE=$(TOP_CLOCK_STAGE) $(top_clock_spef) \
		$(call top_clock_openroad,$(CURDIR)/flow/rdp_top/clock_report.tcl,$(CURDIR)/$(TOP_LOGS)/clock_report_$(TOP_CLOCK_STAGE).log)

top-clocks-fails:
	@if TOP_CLOCK_STAGE=$(TOP_CLOCK_STAGE) $(top_clock_spef) TOP_CLOCK_MAX_SKEW_PS=10 TOP_CLOCK_REPORT=$(CURDIR)/$(TOP_REPORTS)/clock_10ps.txt \
		$(call top_clock_openroad,$(CURDIR)/flow/rdp_top/clock_report.tcl,$(CURDIR)/$(TOP_LOGS)/clock_10ps.log) > /dev/null; then \
		echo "top-clocks-fails: a skew limit of 10 ps passed"; exit 1; fi
	grep -F 'FAIL: core_clk skew' $(TOP_REPORTS)/clock_10ps.txt

# SIGN-OFF
# TOP_SIGNOFF_ARGS can narrow a run with --only while working; the sign-off run is the one without it.
TOP_SIGNOFF_OUT ?= build/signoff/rdp_top
TOP_SIGNOFF_ARGS ?=
top-signoff: top-eco
	signoff run signoff/rdp_top.toml -j $(SIGNOFF_THREADS) $(TOP_SIGNOFF_VIEWS) -D results=$(TOP_ECO_RESULTS) \
		--out $(TOP_SIGNOFF_OUT) $(TOP_SIGNOFF_ARGS)

top-image:
	QT_QPA_PLATFORM=offscreen $(call top_openroad,$(CURDIR)/flow/rdp_top/image.tcl,$(CURDIR)/$(TOP_LOGS)/top_image.log)

# The final report's routing picture, reduced to a size that can be committed.
top-final-image:
	convert $(TOP_ECO_REPORTS)/final_routing.webp.png -resize 800x -colors 64 $(TOP_ECO_REPORTS)/top_final.png

top-early:
	signoff run signoff/rdp_top.toml -j $(NUM_CORES) -D lane_views=$(TOP_LANE_VIEWS) --early $(TOP_RESULTS)/3_place.odb \
		--out build/signoff_top_early

top-times:
	$(TOP_ORFS) elapsed

top-clean:
	rm -rf build/rdp_top
