# Answer time-out: a functional ECO of the released top

# The released RTL, bench and scripts stay as they are. The change is a pair
# of patches that are applied to a copy of rtl/, tb/ and model/ref/, and a
# scripted stage on the corridor ECO's routed database.

.PHONY: timeout-sources sim-timeout synth-timeout timeout-logic timeout-chambal_rsb views-timeout

TIMEOUT_DIR := $(BUILD)/timeout
TIMEOUT_SRC := $(TIMEOUT_DIR)/src
TIMEOUT_PATCHES := $(wildcard eco/answer_timeout_rtl.patch eco/answer_timeout_bench.patch)
TIMEOUT_RELEASED := $(sort $(wildcard rtl/*.v tb/*.sv tb/cells/*.v model/ref/*.sv))

# Patched copies of the sources

TIMEOUT_SRC_KEY = $(call once,timeout_src,$(call chain_key,timeout,$(TIMEOUT_RELEASED) $(TIMEOUT_PATCHES) mk/timeout.mk))

# The synthesized netlists and the ECO follow the RTL and its patch alone, so
# a change of the bench leaves the layout as it is
TIMEOUT_RTL_KEY = $(call once,timeout_rtl,$(call chain_key,timeout_rtl,$(wildcard rtl/*.v) eco/answer_timeout_rtl.patch))
TIMEOUT_SRC_STAMP = $(TIMEOUT_DIR)/stamps/src-$(TIMEOUT_SRC_KEY)

timeout-sources: $$(TIMEOUT_SRC_STAMP)

$(TIMEOUT_DIR)/stamps/src-%:
	@echo "timeout-sources: applying $(TIMEOUT_PATCHES) to a copy of rtl/, tb/ and model/ref/"
	rm -rf $(TIMEOUT_DIR)/stamps/src-* $(TIMEOUT_SRC)
	mkdir -p $(TIMEOUT_SRC)/model $(TIMEOUT_DIR)/stamps
	cp -r rtl tb macros $(TIMEOUT_SRC)/
	cp -r model/ref $(TIMEOUT_SRC)/model/
	for patch in $(TIMEOUT_PATCHES); do \
	    echo "timeout-sources: $$patch"; \
	    patch -d $(TIMEOUT_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# Bench runs on the patched sources: the released runs unchanged, then the
# time-out's own

TIMEOUT_RUNS := $(SIM_RUNS) timeout timeout_capture timeout_wrap timeout_bound timeout_resets timeout_all
SIM_ARGS_timeout := +test=timeout
SIM_ARGS_timeout_capture := +test=timeout_capture
SIM_ARGS_timeout_wrap := +test=timeout_wrap
SIM_ARGS_timeout_bound := +test=timeout_bound
SIM_ARGS_timeout_resets := +test=timeout_resets
SIM_ARGS_timeout_all := +test=timeout_all
TIMEOUT_SIM := $(TIMEOUT_DIR)/sim

sim-timeout: $$(TIMEOUT_SRC_STAMP)
	mkdir -p $(TIMEOUT_SIM)
	cd $(TIMEOUT_SRC) && printf '%s\n' macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v \
	    $$(ls rtl/*.v | sort) $(SIM_CELLS) $(SIM_BENCH) | sed "s|^|$(abspath $(TIMEOUT_SRC))/|" > $(abspath $(TIMEOUT_SIM))/files.f
	$(if $(value simulate),,$(error the tool layer defines no simulate macro))
	$(foreach run,$(TIMEOUT_RUNS),echo "run $(run): $(SIM_ARGS_$(firstword $(subst _start, ,$(run)))) $(SIM_PERIOD)"; \
	    ($(call simulate,$(TIMEOUT_SIM)/files.f,$(SIM_TOP),$(SIM_ARGS_$(run)) $(SIM_PERIOD),$(TIMEOUT_SIM)/$(run).log,,$(SIM_DUT))) > /dev/null || true; \
	    echo "run $(run): $$(grep -v '^- ' $(TIMEOUT_SIM)/$(run).log | tail -n 1)";)
	@$(call sim_summary,$(TIMEOUT_SIM),$(TIMEOUT_RUNS))

# Synthesis of the patched top, the reference of the ECO's equivalence

TIMEOUT_MODULES := $(TOP_MODULES) answer_timeout timeout_tick find_first_set
TIMEOUT_RTL = $(addprefix $(TIMEOUT_SRC)/rtl/,$(addsuffix .v,$(TIMEOUT_MODULES)))
TIMEOUT_SYNTH_KEY = $(call once,timeout_synth,$(call chain_key,$(TIMEOUT_RTL_KEY) $(TOP_SYNTH_KEY),$(TOP_SDC) tools/synth.tcl))
TIMEOUT_SYNTH_STAMP = $(TIMEOUT_DIR)/stamps/synth-$(TIMEOUT_SYNTH_KEY)

synth-timeout: $$(TIMEOUT_SYNTH_STAMP)

$(TIMEOUT_DIR)/stamps/synth-%: | $$(TIMEOUT_SRC_STAMP) $(KIT_STAMP) $(TOP_VIEWS)
	@echo "synth-timeout: synthesizing the patched top"
	rm -rf $(TIMEOUT_DIR)/stamps/synth-* $(TIMEOUT_DIR)/synth
	$(call synthesize,chambal_rsb,$(TIMEOUT_RTL),$(TOP_SDC),$(TIMEOUT_DIR)/synth,$(TOP_SLOW_LIBS),$(TOP_MACRO_LIBS),$(TOP_LEFS),$(TOP_DONT_USE),$(KIT_DIR)/setRC.tcl)
	test -s $(TIMEOUT_DIR)/synth/chambal_rsb.v
	touch $@

# The patch's logic alone, synthesized for the ECO and turned into cell data

TIMEOUT_LOGIC_SOURCES = $(addprefix $(TIMEOUT_SRC)/rtl/,find_first_set.v timeout_tick.v answer_timeout.v) \
    eco/answer_timeout_logic.v
TIMEOUT_LOGIC_KEY = $(call once,timeout_logic,$(call chain_key,$(TIMEOUT_RTL_KEY) $(KIT_KEY),eco/answer_timeout_logic.v \
    eco/answer_timeout_logic.sdc flow/chambal_rsb/timeout_netlist.py tools/synth.tcl))
TIMEOUT_LOGIC_STAMP = $(TIMEOUT_DIR)/stamps/logic-$(TIMEOUT_LOGIC_KEY)
TIMEOUT_PREFIX := timeout_eco_

timeout-logic: $$(TIMEOUT_LOGIC_STAMP)

$(TIMEOUT_DIR)/stamps/logic-%: | $$(TIMEOUT_SRC_STAMP) $(KIT_STAMP)
	@echo "timeout-logic: synthesizing the patch's logic for the ECO"
	rm -rf $(TIMEOUT_DIR)/stamps/logic-* $(TIMEOUT_DIR)/logic
	$(call synthesize,answer_timeout_logic,$(TIMEOUT_LOGIC_SOURCES),eco/answer_timeout_logic.sdc,$(TIMEOUT_DIR)/logic,$(TOP_SLOW_LIBS),$(KIT_LIB_DIR)/fakeregfile_64x64.lib,$(filter-out %ring_stop.lef %fakeregfile_64x64.lef,$(TOP_LEFS)),$(TOP_DONT_USE),$(KIT_DIR)/setRC.tcl)
	python3 flow/chambal_rsb/timeout_netlist.py $(TIMEOUT_DIR)/logic/answer_timeout_logic.v answer_timeout_logic \
	    $(TIMEOUT_PREFIX) $(TIMEOUT_DIR)/logic/cells.tcl
	touch $@

# The ECO of the routed top, from the corridor ECO's database

TIMEOUT_VARIANT := timeout
TIMEOUT_ECO_DIR = $(TOP_DIR)/flow/results/asap7/chambal_rsb/$(TIMEOUT_VARIANT)
TIMEOUT_LOGS = $(TOP_DIR)/flow/logs/asap7/chambal_rsb/$(TIMEOUT_VARIANT)
TIMEOUT_REPORTS = $(TOP_DIR)/flow/reports/asap7/chambal_rsb/$(TIMEOUT_VARIANT)
TIMEOUT_FLOW = $(TOP_BACK_FLOW) FLOW_VARIANT=$(TIMEOUT_VARIANT)

# The new registers' clock branch leaves the released tree at the net of the
# second root buffer, a BUFx16f, whose output gains one BUFx2 input beside
# it, and at no other released net. Leaves drive as many registers as the
# released leaves do, and clusters take five leaves. The chain ahead of the
# trunk is sized by the stage to the released registers' mean late arrival,
# in LVT, whose fast-corner share of the slow delay (0.55) is the released
# tree's (0.54), so that the fast corner comes out balanced as well.
TIMEOUT_CLOCK_TAP_NET := clknet_2_0_0_ring_clk_port2156
TIMEOUT_CLOCK_RULE := CTS_NDR_0
TIMEOUT_CLOCK_TAP_CELL := BUFx2_ASAP7_75t_R
TIMEOUT_CLOCK_CHAIN_CELL := BUFx4_ASAP7_75t_L
TIMEOUT_CLOCK_CHAIN_MAX := 16
TIMEOUT_CLOCK_TRIM_CELLS := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_R \
    BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
# The placement estimate reads the branch 6 to 8 ps earlier against the
# released mean than sign-off's extraction of the routed branch does (trials
# 6 and 8 of release 1.3.1: 0.3 and -0.8 ps against 6.5 and 6.7 ps late), so
# the chain aims 7 ps early
TIMEOUT_CLOCK_OFFSET := 7
TIMEOUT_CLOCK_TRUNK_CELL := BUFx16f_ASAP7_75t_R
TIMEOUT_CLUSTER_CELL := BUFx12f_ASAP7_75t_R
TIMEOUT_CLUSTER_SIZE := 5
TIMEOUT_LEAF_SIZE := 19
TIMEOUT_LEAF_BUFFER := BUFx8_ASAP7_75t_R
# Taps on partition pins go through a small buffer, and hold buffers ahead
# of a partial response join become plain buffers
TIMEOUT_TAP_BUFFER := BUFx2_ASAP7_75t_R
TIMEOUT_JOIN_REPEATER := BUFx2
# Setup repair of the new logic aims 20 ps past the limit: its longest path
# (free_sequence to lost_count, 27 cells) kept 6.4 ps in sign-off without
TIMEOUT_SETUP_MARGIN := 20
TIMEOUT_SETTINGS = TIMEOUT_START=$(abspath $(CORRIDOR_DIR)) TIMEOUT_CELLS=$(abspath $(TIMEOUT_DIR)/logic/cells.tcl) \
    TIMEOUT_PREFIX=$(TIMEOUT_PREFIX) TIMEOUT_LEAF_SIZE=$(TIMEOUT_LEAF_SIZE) TIMEOUT_LEAF_BUFFER=$(TIMEOUT_LEAF_BUFFER) \
    TIMEOUT_CLOCK_TAP_NET=$(TIMEOUT_CLOCK_TAP_NET) TIMEOUT_CLOCK_RULE=$(TIMEOUT_CLOCK_RULE) \
    TIMEOUT_CLOCK_TAP_CELL=$(TIMEOUT_CLOCK_TAP_CELL) TIMEOUT_CLOCK_CHAIN_CELL=$(TIMEOUT_CLOCK_CHAIN_CELL) \
    TIMEOUT_CLOCK_CHAIN_MAX=$(TIMEOUT_CLOCK_CHAIN_MAX) TIMEOUT_CLOCK_TRIM_CELLS='$(TIMEOUT_CLOCK_TRIM_CELLS)' \
    TIMEOUT_CLOCK_OFFSET=$(TIMEOUT_CLOCK_OFFSET) \
    TIMEOUT_CLOCK_TRUNK_CELL=$(TIMEOUT_CLOCK_TRUNK_CELL) TIMEOUT_CLUSTER_CELL=$(TIMEOUT_CLUSTER_CELL) \
    TIMEOUT_CLUSTER_SIZE=$(TIMEOUT_CLUSTER_SIZE) TIMEOUT_JOIN_REPEATER=$(TIMEOUT_JOIN_REPEATER) \
    TIMEOUT_TAP_BUFFER=$(TIMEOUT_TAP_BUFFER) TIMEOUT_SETUP_MARGIN=$(TIMEOUT_SETUP_MARGIN) TIMEOUT_CLOCK_PORT=ring_clk \
    TIMEOUT_SCAN_FLOP=SDFHx1 TIMEOUT_SCAN_CHAINS='16 17' \
    TIMEOUT_SCAN_REPORT=$(abspath $(TOP_DIR)/flow/reports/asap7/chambal_rsb/base/scan_chains.txt) \
    CORRIDOR_AREA='$(CORRIDOR_AREA)' CORRIDOR_LAYER=$(CORRIDOR_LAYER) CORRIDOR_TRACK=$(CORRIDOR_TRACK)

TIMEOUT_KEY = $(call once,timeout,$(call chain_key,$(CORRIDOR_KEY) $(TIMEOUT_LOGIC_KEY),mk/timeout.mk flow/chambal_rsb/timeout_eco.tcl))
TIMEOUT_STAMP = $(TOP_STAMPS)/timeout-$(TIMEOUT_KEY)

timeout-chambal_rsb: $$(TIMEOUT_STAMP)

$(TOP_STAMPS)/timeout-%: | $$(CORRIDOR_STAMP) $$(TIMEOUT_LOGIC_STAMP)
	@echo "timeout-chambal_rsb: functional ECO of the corridor top into $(TIMEOUT_ECO_DIR)"
	rm -f $(TOP_STAMPS)/timeout-*
	rm -rf $(TIMEOUT_ECO_DIR) $(TIMEOUT_LOGS) $(TIMEOUT_REPORTS)
	mkdir -p $(TIMEOUT_ECO_DIR)
	$(TIMEOUT_FLOW) run RUN_SCRIPT=$(abspath flow/chambal_rsb/timeout_eco.tcl) RUN_LOG_NAME_STEM=6_0_timeout \
	    $(TIMEOUT_SETTINGS)
	cp $(CORRIDOR_DIR)/5_route.sdc $(CORRIDOR_DIR)/6_1_fill.sdc $(TIMEOUT_ECO_DIR)/
	mkdir -p $(TIMEOUT_REPORTS)
	cp $(TOP_DIR)/flow/reports/asap7/chambal_rsb/base/bumps.txt $(TIMEOUT_REPORTS)/
	$(TIMEOUT_FLOW) do-6_final.sdc do-6_report do-gds
	test -s $(TIMEOUT_ECO_DIR)/6_final.gds
	python3 scripts/gds_no_timestamps.py $(TIMEOUT_ECO_DIR)/6_1_merged.gds $(TIMEOUT_ECO_DIR)/6_final.gds
	touch $@

# Views of the ECO's top, as for the corridor ECO, with the corridor and the
# keep-out opened on the corridor's layer in the abstract

TIMEOUT_VIEW_DIR = $(TOP_DIR)/timeout_views
TIMEOUT_VIEW_KEY = $(call once,timeout_views,$(call chain_key,$(TIMEOUT_KEY) $(RS_SIGNOFF_VIEWS_KEY),flow/chambal_rsb/views.tcl \
    flow/scripts/view_derates.tcl flow/chambal_rsb/corridor_abstract.py $(TOP_VIEW_CONSTRAINTS)))
TIMEOUT_VIEW_STAMP = $(TOP_STAMPS)/timeout_views-$(TIMEOUT_VIEW_KEY)

views-timeout: $$(TIMEOUT_VIEW_STAMP)

$(TOP_STAMPS)/timeout_views-%: | $$(TIMEOUT_STAMP) $$(RS_SIGNOFF_VIEWS_STAMP)
	@echo "views-timeout: LEF abstract and timing views of the time-out ECO's top"
	rm -f $(TOP_STAMPS)/timeout_views-*
	rm -rf $(TIMEOUT_VIEW_DIR)
	mkdir -p $(TIMEOUT_VIEW_DIR)
	$(call views_signoff_rc,chambal_rsb_timeout,$(TOP_DIR)/timeout_views_rc)
	for entry in $(HANDOFF_CORNER_CODES); do \
	    corner=$${entry%%:*}; code=$${entry##*:}; \
	    $(TIMEOUT_FLOW) run RUN_SCRIPT=$(abspath flow/chambal_rsb/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner VIEWS_DIR=$(abspath $(TIMEOUT_VIEW_DIR)) VIEW_CONSTRAINTS=$(abspath $(TOP_VIEW_CONSTRAINTS)) \
	        VIEW_SPEF=$(abspath $(TOP_DIR)/timeout_views_rc)/parasitics/$$code.spef \
	        TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(KIT_LIB_DIR))/fakeregfile_64x64.lib $(abspath $(RING_STOP_SIGNOFF_VIEWS))/ring_stop_typical.lib' \
	        RING_STOP_VIEWS=$(abspath $(RING_STOP_SIGNOFF_VIEWS)) || exit 1; \
	done
	python3 flow/chambal_rsb/corridor_abstract.py $(TIMEOUT_VIEW_DIR)/chambal_rsb.lef $(CORRIDOR_LAYER) \
	    '$(CORRIDOR_AREA)' '$(CORRIDOR_KEEPOUT)'
	touch $@

# Own checks of the ECO's layout: the corridor stays open, and flat timing
# across the ECO's top and the partition on their sign-off extraction

.PHONY: check-corridor-timeout check-flat-timing-timeout

check-corridor-timeout: | $(KIT_STAMP)
	@mkdir -p $(OWN_DIR)
	@set -o pipefail; $(call corridor_check,$(TIMEOUT_ECO_DIR)/6_final.def,$(TIMEOUT_VIEW_DIR)/chambal_rsb.lef,$(OWN_DIR)/corridor_timeout.log)

check-flat-timing-timeout:
	@$(MAKE) --no-print-directory check-flat-timing TOP_RESULTS=$(TIMEOUT_ECO_DIR) \
	    TOP_SPEF=$(OWN_SIGNOFF_RC)/chambal_rsb_timeout/parasitics/SS.spef OWN_DIR=$(OWN_DIR)/timeout

# Scan flush of the ECO's netlist, whose chains 16 and 17 carry the new
# registers
.PHONY: check-scan-timeout
check-scan-timeout:
	@$(MAKE) --no-print-directory check-scan TOP_RESULTS=$(TIMEOUT_ECO_DIR) OWN_TOP_REPORTS=$(TIMEOUT_REPORTS) \
	    OWN_DIR=$(OWN_DIR)/timeout

# Four-state reset run of the patched RTL: no control output unknown after
# reset, with the time-out units in
.PHONY: check-reset-x-timeout
$(OWN_DIR)/timeout/reset_x/files.f: designs/chambal_rsb_timeout.json $(RESET_X_BENCH) mk/timeout.mk | $$(TIMEOUT_SRC_STAMP)
	@mkdir -p $(dir $@)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@
	@printf '%s\n' $(RESET_X_MODELS) $(RESET_X_BENCH) >> $@

check-reset-x-timeout: $(OWN_DIR)/timeout/reset_x/files.f
	@echo "check-reset-x-timeout: patched chambal_rsb RTL from an unknown start, resets at their minimum length"
	@$(call simulate,$<,reset_x_tb,,$(OWN_DIR)/timeout/reset_x/run.log,,) | grep --line-buffered '^reset_x:\|ERROR'; \
	status=$${PIPESTATUS[0]}; \
	[ $$status -eq 0 ] && grep -q '^reset_x: PASS' $(OWN_DIR)/timeout/reset_x/run.log
