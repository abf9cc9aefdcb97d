# RELEASE 1.1
# The read-return ready at 600 ps, as an ECO on release 1.0's routed top. The change is a patch of the
# released sources (eco/release_1_1.patch), applied to a copy in build/r11/src; the released files stay as
# they are, so every target above still builds release 1.0. The copy's RTL is synthesized alone, and
# eco/flow/patch_netlist.py finds the endpoints whose logic changed and the cells that the routed top lacks.
# eco/flow/edit.tcl adds them to the released top's final database, removes the gates left without loads,
# places, swaps and stitches the new flops and gives the new registers clock leaves of their own. The
# release's post-route ECO round, from the copy and so on the patched constraints, then repairs and routes
# the result, which is the flow variant r11.
R11 = build/r11
R11_SRC = $(R11)/src
R11_WORK = $(R11)/rdp_top
R11_STAMPS = $(R11_WORK)/stamps
R11_RESULTS = $(R11_WORK)/results/asap7/rdp_top/$(R11_VARIANT)
R11_SYNTH = $(R11_WORK)/results/asap7/rdp_top/base/1_2_yosys.v
R11_PATCH = eco/release_1_1.patch
R11_COPIED = rtl constraints doc model tests flow designs design.json
R11_RELEASED = $(TOP_WORK)/results/asap7/rdp_top/$(TOP_ECO_VARIANT)
R11_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(R11_SRC)/flow/rdp_top/config.mk WORK_HOME=$(CURDIR)/$(R11_WORK) \
	TOP_SOURCES="$$(ls $(CURDIR)/$(R11_SRC)/rtl/*.sv | tr '\n' ' ')" LANE_VIEWS=$(CURDIR)/$(LANE_WORK)/views \
	DONT_USE_CELLS='$(TOP_DONT_USE)' LANE_GDS=$(CURDIR)/$(LANE_RESULTS)/6_final.gds
r11_openroad = $(R11_ORFS) NUM_CORES=$(NUM_CORES) \
	--eval='r11-openroad: ; bash -o pipefail -c "$$(OPENROAD_CMD) -no_splash $(1) 2>&1 | tee $(2)"' r11-openroad
R11_SIGNOFF_VIEWS = -D lane_views=$(LANE_WORK)/views -D shift_views=$(TOP_LANE_SHIFT_VIEWS) -D shift_suffix=_shift
R11_SETTINGS = --setting 'DONT_USE_CELLS=$(TOP_DONT_USE)' --setting '$(TOOL_VERSIONS)'

# $(1) stage, $(2) input files, $(3) result, $(4) command
define r11_stage
	@$(STAMP) check $(R11_STAMPS)/$(1).sha256 --result $(3) --setting 'NUM_CORES=$(call top_cores,$(1))' $(R11_SETTINGS) \
		$(if $(R11_OPTIONS_$(1)),--setting '$(R11_OPTIONS_$(1))') $(2); \
	status=$$?; \
	if [ $$status = 0 ]; then \
		echo "r11 $(1): up to date"; \
	elif [ $$status = 1 ]; then \
		$(4) && $(STAMP) commit $(R11_STAMPS)/$(1).sha256; \
	else \
		exit $$status; \
	fi
endef

R11_SOURCE_FILES = $(R11_PATCH) eco/design_json.py $(shell find $(filter-out design.json,$(R11_COPIED)) -type f) design.json
# Each stage reads the copy's files that it uses, by content, so that a change elsewhere in the copy (a
# document, say) leaves the layout as it is. The lists are expanded once the copy exists.
R11_SYNTH_INPUTS = $(wildcard $(R11_SRC)/rtl/*.sv) $(R11_SRC)/flow/rdp_top/config.mk $(R11_SRC)/flow/rdp_top/synth_keep.tcl \
	$(R11_SRC)/flow/rdp_top/flow.sdc $(R11_SRC)/constraints/rdp_top_func.sdc $(TOP_LANE_VIEW_FILES)
R11_EDIT_INPUTS = $(R11_STAMPS)/synth.sha256 $(TOP_STAMPS)/eco_final.sha256 eco/flow/patch_netlist.py eco/flow/edit.tcl \
	$(R11_SRC)/flow/scan/swap.tcl
R11_ECO_INPUTS = $(TOP_LANE_SHIFT_FILES) $(addprefix $(R11_SRC)/,flow/rdp_top/eco.tcl \
	flow/rdp_top/spef_drop.py flow/shift_gates.sdc flow/rdp_top/global_route.tcl flow/rdp_top/trunk_nets.tcl \
	constraints/rdp_top_func.sdc constraints/rdp_top_shift.sdc constraints/rdp_shift_lane_ports.sdc) \
	$(wildcard eco/flow/r11*_reroute_pins.txt)
TOP_CORES_r11_eco = 12

.PHONY: r11-src r11-synth r11-edit r11-eco r11-final r11-before r11-signoff r11-function r11-flat-timing \
	r11-clocks r11-scan-check r11-xcheck r11-channel r11-model
r11-edit r11-eco r11-final r11-before r11-signoff r11-flat-timing r11-clocks r11-scan-check r11-frozen r11-check-patch-fails: TOP_LANE_VIEW_STAGE = routed

r11-src:
	$(call r11_stage,src,$(R11_SOURCE_FILES),$(R11)/design.json,\
		rm -rf $(R11_SRC) && mkdir -p $(R11_SRC) && cp -r $(R11_COPIED) $(R11_SRC)/ \
		&& patch -p1 -s -d $(R11_SRC) < $(R11_PATCH) \
		&& $(PYTHON) eco/design_json.py $(R11_SRC)/design.json $(R11_SRC) $(R11)/design.json)

r11-synth: r11-src
	$(call r11_stage,synth,$(R11_SYNTH_INPUTS),$(R11_SYNTH),\
		$(R11_ORFS) NUM_CORES=$(NUM_CORES) LANE_GDS= do-yosys-canonicalize do-yosys do-1_synth)

# The logic of the channels' return ports and of what reads them: every register, gate or macro input and
# port whose cone reaches the return ports' registers or rr*_ready is compared. The read buffer's dispatch,
# release counters, half registers and SRAM enables keep their routed logic, which reads the port only
# through advance = ~rr_valid | rr_ready: there rr_ready becomes ~skid_valid (the skid flop's QN) and
# rr_valid becomes 1 (its QN 0). Its reads_done counter takes the new handshake register's cone.
R11_CHANGED = 'u_channel\d\.u_return_port\..*' 'rr\d_ready'
R11_KEPT = 'u_channel\d\.u_read_buffer\.(?!reads_done).*'
R11_SUBSTITUTES = $(foreach channel,0 1 2 3,"rr$(channel)_ready=reg u_channel$(channel).u_return_port.skid_valid QN" \
	"u_channel$(channel).u_return_port.rr_valid:QN=const 0")
R11_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib* \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $(LANE_WORK)/views/rdp_lane_slow.lib
r11-edit: r11-synth top-eco
	$(call r11_stage,edit,$(R11_EDIT_INPUTS),$(R11_WORK)/edit/edit.odb,\
		rm -rf $(R11_WORK)/edit && mkdir -p $(R11_WORK)/edit \
		&& $(PYTHON) eco/flow/patch_netlist.py --simulate --released $(TOP_RESULTS)/1_2_yosys.v --patched $(R11_SYNTH) \
			--routed $(R11_RELEASED)/6_final.v --liberty $(R11_LIBERTY) --changed $(R11_CHANGED) \
			--substituted $(R11_KEPT) --substitute $(R11_SUBSTITUTES) \
			--tcl $(R11_WORK)/edit/patch.tcl --report $(R11_WORK)/edit/patch.txt \
		&& R11_ECO_DIR=$(CURDIR)/$(R11_WORK)/edit R11_ECO_INPUT=$(CURDIR)/$(R11_RELEASED)/6_final.odb \
			R11_PATCH=$(CURDIR)/$(R11_WORK)/edit/patch.tcl R11_SOURCE=$(CURDIR)/$(R11_SRC) \
			$(call r11_openroad,$(CURDIR)/eco/flow/edit.tcl,$(CURDIR)/$(R11_WORK)/edit/edit.log) \
		&& { $(call r11_check_patch,$(R11_WORK)/edit/edit.v) > $(R11_WORK)/edit/check_patch.txt \
			|| { cat $(R11_WORK)/edit/check_patch.txt; false; }; } && tail -1 $(R11_WORK)/edit/check_patch.txt)

# The edited netlist against the patched synthesis, by random simulation (eco/flow/check_patch.py); the
# second target must see it fail on release 1.0's routed netlist, which lacks the change.
r11_check_patch = $(PYTHON) eco/flow/check_patch.py --patched $(R11_SYNTH) --edited $(1) --liberty $(R11_LIBERTY)
.PHONY: r11-check-patch-fails
r11-check-patch-fails:
	@if $(call r11_check_patch,$(R11_RELEASED)/6_final.v) > $(R11_WORK)/check_patch_released.txt; then \
		echo "r11-check-patch-fails: release 1.0's netlist passed"; exit 1; fi
	grep -F 'check_patch: FAIL, ' $(R11_WORK)/check_patch_released.txt

# The release's post-route round, from the copy: the edited top is repaired on sign-off's extraction of the
# released top, with the edited nets estimated from placement, and every net that the edit or the round
# changed is routed again. The functional repair runs at each corner alone (func_slow, func_fast, setup at SS,
# then hold at SS and at FF again), since with both corners loaded the SDC's reference register for the port budgets sat 111 ps after
# the mean arrival at SS, which judged the 600 ps rrC_ready budget wrongly. A second round (R11_ECO_ROUNDS) repairs the first one's routed result on
# sign-off's extraction of it, as the release's second round does; its variant is then the final one. The
# first round's repairs see the new and rewired nets only on placement estimates: on its routed result
# sign-off read setup -120.7 ps at SS and 481 pins over the slew limit, so the second round is part of the build.
R11_ECO_ROUNDS = r11 r11b
# Each round's own settings (flow/rdp_top/eco.tcl, RELOADS and PORT HOLD BUFFERS). Each setup and hold
# repair is followed by three passes of loading sign-off's extraction again and repairing again: a resized
# cell's nets are estimated from placement inside a repair, and on trial 9's second round func_slow read
# -8.9 ps at its end and -130.8 ps once loaded again (run 026). func_fast takes hold buffers off the
# rrC_ready ports while each port's hold at FF stays at the round's hold margin or more. The first round
# keeps the 15 ps hold margin, since most of its new nets are placement estimates; the second reads
# sign-off's extraction of the first round's routed nets, and a session there reads what the next one does,
# so its margin is 10 ps.
R11_OPTIONS_r11_eco = TOP_ECO_RELOAD_PASSES=3 TOP_ECO_TRIM_HOLD_PORTS=rr*_ready TOP_ECO_TRIM_HOLD_MARGIN=15
# The second round also builds each rrC_ready port's fanout again from its placed loads (READY TREES in
# flow/rdp_top/eco.tcl): on trial 9's second round that took func_slow from -33.7 to +20.3 ps at SS, reloaded
# (run 026). The first round keeps the edit's trees.
R11_OPTIONS_r11b_eco = TOP_ECO_RELOAD_PASSES=3 TOP_ECO_TRIM_HOLD_PORTS=rr*_ready TOP_ECO_TRIM_HOLD_MARGIN=10 TOP_ECO_HOLD_MARGIN=10 \
	TOP_ECO_REBUILD_TREES=rr*_ready
R11_VARIANT = $(lastword $(R11_ECO_ROUNDS))
# $(1) session, $(2) corners, $(3) round, $(4) its input database
r11_eco_session = TOP_ECO_STEP=$(1) TOP_ECO_SPLIT=1 TOP_ECO_ALLOW_CONGESTION=1 TOP_ECO_DIR=$(CURDIR)/$(R11_WORK)/$(3) TOP_ECO_INPUT=$(CURDIR)/$(4) \
	TOP_ECO_REROUTE_PINS='$(wildcard $(CURDIR)/eco/flow/$(3)_reroute_pins.txt)' \
	TOP_ECO_PARASITICS=$(CURDIR)/$(R11_WORK)/$(3)/signoff/parasitics \
	TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) $(R11_OPTIONS_$(3)_eco) \
	$(if $(filter shift_%,$(1)),TOP_ECO_SHIFT_VIEWS=1) \
	$(R11_ORFS) NUM_CORES=$(TOP_CORES_r11_eco) CORNERS='$(2)' \
	$(if $(filter shift_%,$(1)),$(top_shift_libs)) \
	$(if $(filter clocks,$(1)),TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(CURDIR)/$(LANE_WORK)/views/rdp_lane_typical.lib $$(SRAM_LIB)') \
	--eval='r11-openroad: ; bash -o pipefail -c "$$(OPENROAD_CMD) -no_splash $(CURDIR)/$(R11_SRC)/flow/rdp_top/eco.tcl 2>&1 | tee $(CURDIR)/$(R11_WORK)/$(3)/$(1).log"' r11-openroad

# $(1) round, $(2) stamp of its input, $(3) its input database, $(4) results of that database, $(5) setup of the round's folder
define r11_eco_round
	$(call r11_stage,$(1)_eco,$(2) $(R11_ECO_INPUTS),$(R11_WORK)/results/asap7/rdp_top/$(1)/6_1_fill.odb,\
		rm -rf $(R11_WORK)/$(1) $(R11_WORK)/results/asap7/rdp_top/$(1) \
		&& mkdir -p $(R11_WORK)/$(1) $(R11_WORK)/results/asap7/rdp_top/$(1) $(5) \
		&& signoff run signoff/rdp_top_eco.toml -j $(NUM_CORES) --only parasitics $(R11_SIGNOFF_VIEWS) \
			-D results=$(4) --out $(R11_WORK)/$(1)/signoff \
		&& $(call r11_eco_session,clocks,typical,$(1),$(3)) \
		&& $(call r11_eco_session,func_slow,slow,$(1),$(3)) \
		&& $(call r11_eco_session,func_fast,fast,$(1),$(3)) \
		&& $(call r11_eco_session,shift_fast,fast,$(1),$(3)) \
		&& $(call r11_eco_session,shift_slow,slow,$(1),$(3)) \
		&& $(call r11_eco_session,setup,slow,$(1),$(3)) \
		&& $(call r11_eco_session,hold_slow,slow,$(1),$(3)) \
		&& $(call r11_eco_session,hold_fast,fast,$(1),$(3)) \
		&& $(call r11_eco_session,route,slow fast,$(1),$(3)) \
		&& cp $(R11_SYNTH) $(R11_WORK)/results/asap7/rdp_top/$(1)/ \
		&& cp $(R11_WORK)/edit/edit.sdc $(R11_WORK)/results/asap7/rdp_top/$(1)/5_route.sdc \
		&& cp $(R11_WORK)/edit/edit.sdc $(R11_WORK)/results/asap7/rdp_top/$(1)/6_1_fill.sdc \
		&& cp $(R11_WORK)/$(1)/route.odb $(R11_WORK)/results/asap7/rdp_top/$(1)/6_1_fill.odb)
	$(call r11_stage,$(1)_final,$(R11_STAMPS)/$(1)_eco.sha256 $(R11_SRC)/flow/rdp_top/final_names.tcl $(TOP_LANE_GDS),\
		$(R11_WORK)/results/asap7/rdp_top/$(1)/6_final.gds,\
		$(R11_ORFS) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(1) \
			PRE_FINAL_REPORT_TCL=$(CURDIR)/$(R11_SRC)/flow/rdp_top/final_names.tcl do-6_final.sdc do-6_report do-gds)
endef

# The second round's input: the first round's final database. Named here, since a recipe keeps a backslash-newline
# inside a call's arguments, and the shell then read the path as a command.
R11B_RESULTS = $(R11_WORK)/results/asap7/rdp_top/r11
R11B_INPUT = $(R11B_RESULTS)/6_final.odb
r11-eco: r11-edit
	$(call r11_eco_round,r11,$(R11_STAMPS)/edit.sha256,$(R11_WORK)/edit/edit.odb,$(R11_RELEASED),\
		&& cp $(R11_WORK)/edit/routed_nets.tcl $(R11_WORK)/r11/)
	$(if $(filter r11b,$(R11_ECO_ROUNDS)),$(call r11_eco_round,r11b,$(R11_STAMPS)/r11_final.sha256,$(R11B_INPUT),$(R11B_RESULTS),))

r11-final: r11-eco

# BEFORE THE CHANGE
# Release 1.0's routed top timed on the patched constraints, in its own folder. It is expected to fail at
# rr*_ready; the worst path of each mode and corner goes to worst.txt there.
R11_BEFORE = build/signoff/rdp_top_before
r11-before: r11-src
	-signoff run signoff/rdp_top_eco.toml -j $(NUM_CORES) --only parasitics,slack,sdc $(R11_SIGNOFF_VIEWS) \
		-D results=$(R11_RELEASED) --out $(R11_BEFORE)
	$(PYTHON) eco/flow/worst_paths.py $(R11_BEFORE) > $(R11_BEFORE)/worst.txt
	cat $(R11_BEFORE)/worst.txt

# SIGN-OFF AND OWN CHECKS OF RELEASE 1.1
R11_SIGNOFF_OUT ?= build/signoff/rdp_top_eco
R11_SIGNOFF_ARGS ?=
r11-signoff: r11-final
	signoff run signoff/rdp_top_eco.toml -j $(SIGNOFF_THREADS) $(R11_SIGNOFF_VIEWS) -D results=$(R11_RESULTS) \
		--out $(R11_SIGNOFF_OUT) $(R11_SIGNOFF_ARGS)

# Lock, design, bench, mutants and coverage on the patched RTL; CI runs it beside the released RTL's.
r11-function: r11-src
	signoff run signoff/rdp_top_eco.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/top_function_r11

r11-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RESULTS=$(R11_RESULTS) FLAT_WORK=build/flat_timing_r11 \
		FLAT_SDC_DIR=$(CURDIR)/$(R11_SRC)/constraints

r11-clocks:
	$(MAKE) --no-print-directory top-clocks TOP_WORK=$(R11_WORK) TOP_ECO_VARIANT=$(R11_VARIANT)

r11-scan-check:
	$(MAKE) --no-print-directory scan-check SCAN_TOP_ODB=$(R11_RESULTS)/6_final.odb SCAN_WORK=build/scan_check_r11

# The copy's own four-state check and channel unit bench, which carry the library models that the patched
# RTL's late selects need.
r11-xcheck: r11-src
	cd $(R11_SRC) && FLOW_HOME=$(FLOW_HOME) tests/xcheck/run.sh top -- $$(ls rtl/*.sv)

r11-channel: r11-src
	cd $(R11_SRC) && FLOW_HOME=$(FLOW_HOME) tests/channel/run.sh

r11-model: r11-src
	$(R11_SRC)/model/murphi/run.sh

# VIEWS AND INTEGRATION TABLES OF RELEASE 1.1
# The hand-off views of the ECO'd top, with the patched SDC, in build/views_r11 beside the partition's, and
# the generated tables of the integration notes in the copy's documents, from which the patch takes them.
R11_VIEWS = build/views_r11
R11_VIEW_SETTINGS = VIEWS=$(R11_VIEWS) VIEWS_TOP_RESULTS=$(R11_RESULTS) \
	views_sdc_rdp_top_func=$(R11_SRC)/constraints/rdp_top_func.sdc \
	views_sdc_rdp_top_shift='$(R11_SRC)/constraints/rdp_top_shift.sdc $(R11_SRC)/constraints/rdp_shift_lane_ports.sdc'
.PHONY: r11-views r11-views-check r11-integration
r11-views: r11-final
	$(MAKE) --no-print-directory views $(R11_VIEW_SETTINGS)

r11-views-check:
	$(MAKE) --no-print-directory views-check $(R11_VIEW_SETTINGS)

r11-integration:
	$(MAKE) --no-print-directory integration INTEGRATION_TOP_ODB=$(R11_RESULTS)/6_final.odb \
		INTEGRATION_FLAT_DIR=build/flat_timing_r11 INTEGRATION_TOP_SIGNOFF=$(R11_SIGNOFF_OUT) \
		INTEGRATION_WORK=build/integration_r11 INTEGRATION_DOC=$(R11_SRC)/doc \
		INTEGRATION_TOP_SDC=$(R11_SRC)/constraints/rdp_top_func.sdc

# FROZEN TABLE
# Sign-off's [frozen] table of release 1.1 lists the released cells that the ECO removed or moved, so it is
# written from the two final DEF files and committed (signoff/rdp_top_eco.frozen.toml); the frozen check
# fails when a new ECO run leaves it behind.
.PHONY: r11-frozen
r11-frozen:
	$(PYTHON) eco/flow/frozen_table.py --released $(R11_RELEASED)/6_final.def --eco $(R11_RESULTS)/6_final.def \
		--start $(R11_RELEASED)/6_final.odb --toml signoff/rdp_top_eco.frozen.toml --report $(R11_WORK)/frozen.txt
	cat $(R11_WORK)/frozen.txt
