# Monitor corridor: a metal-only ECO of the released top

.PHONY: corridor-chambal_rsb

# The corridor runs from the keep-out west to the block's edge on M6, 32
# tracks wide. Over the keep-out M6 is opened as well.
CORRIDOR_VARIANT := corridor
CORRIDOR_AREA := 0 76.976 70 79.024
CORRIDOR_LAYER := M6
CORRIDOR_KEEPOUT := $(shell sed -n "s/^export KEEPOUT_AREA = //p" flow/chambal_rsb/config.mk)
CORRIDOR_WIDE_SPACING := 0.072
CORRIDOR_TRACK := 0.064
CORRIDOR_DIR = $(TOP_DIR)/flow/results/asap7/chambal_rsb/$(CORRIDOR_VARIANT)
CORRIDOR_LOGS = $(TOP_DIR)/flow/logs/asap7/chambal_rsb/$(CORRIDOR_VARIANT)
CORRIDOR_REPORTS = $(TOP_DIR)/flow/reports/asap7/chambal_rsb/$(CORRIDOR_VARIANT)
CORRIDOR_FLOW = $(TOP_BACK_FLOW) FLOW_VARIANT=$(CORRIDOR_VARIANT)
CORRIDOR_SETTINGS = CORRIDOR_START=$(abspath $(TOP_RESULTS)) CORRIDOR_AREA='$(CORRIDOR_AREA)' \
    CORRIDOR_LAYER=$(CORRIDOR_LAYER) CORRIDOR_WIDE_SPACING=$(CORRIDOR_WIDE_SPACING) CORRIDOR_TRACK=$(CORRIDOR_TRACK)

CORRIDOR_KEY = $(call once,corridor,$(call chain_key,$(TOP_FINAL_KEY),mk/corridor.mk flow/chambal_rsb/corridor_eco.tcl))
CORRIDOR_STAMP = $(TOP_STAMPS)/corridor-$(CORRIDOR_KEY)

corridor-chambal_rsb: $$(CORRIDOR_STAMP)

# Start from the released top's routed database, reroute the nets in the
# corridor, then write the final report, DEF and GDS of the ECO as the
# final stage does. Nothing of the base variant is written.
$(TOP_STAMPS)/corridor-%: | $$(TOP_FINAL_STAMP)
	@echo "corridor-chambal_rsb: metal-only ECO of the routed top into $(CORRIDOR_DIR)"
	rm -f $(TOP_STAMPS)/corridor-*
	rm -rf $(CORRIDOR_DIR) $(CORRIDOR_LOGS) $(CORRIDOR_REPORTS)
	mkdir -p $(CORRIDOR_DIR)
	$(CORRIDOR_FLOW) run RUN_SCRIPT=$(abspath flow/chambal_rsb/corridor_eco.tcl) RUN_LOG_NAME_STEM=6_0_corridor \
	    $(CORRIDOR_SETTINGS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc $(CORRIDOR_DIR)/
	mkdir -p $(CORRIDOR_REPORTS)
	cp $(TOP_DIR)/flow/reports/asap7/chambal_rsb/base/bumps.txt $(CORRIDOR_REPORTS)/
	$(CORRIDOR_FLOW) do-6_final.sdc do-6_report do-gds
	test -s $(CORRIDOR_DIR)/6_final.gds
	python3 scripts/gds_no_timestamps.py $(CORRIDOR_DIR)/6_1_merged.gds $(CORRIDOR_DIR)/6_final.gds
	touch $@

# Views of the ECO's top: the flow's views on the ECO database and its
# sign-off extraction, with the corridor and the keep-out opened on the
# corridor's layer in the abstract
.PHONY: views-corridor
CORRIDOR_VIEW_DIR = $(TOP_DIR)/corridor_views
CORRIDOR_VIEW_KEY = $(call once,corridor_views,$(call chain_key,$(CORRIDOR_KEY),flow/chambal_rsb/views.tcl \
    flow/scripts/view_derates.tcl flow/chambal_rsb/corridor_abstract.py $(TOP_VIEW_CONSTRAINTS)))
CORRIDOR_VIEW_STAMP = $(TOP_STAMPS)/corridor_views-$(CORRIDOR_VIEW_KEY)

views-corridor: $$(CORRIDOR_VIEW_STAMP)

$(TOP_STAMPS)/corridor_views-%: | $$(CORRIDOR_STAMP)
	@echo "views-corridor: LEF abstract and timing views of the ECO's top"
	rm -f $(TOP_STAMPS)/corridor_views-*
	rm -rf $(CORRIDOR_VIEW_DIR)
	mkdir -p $(CORRIDOR_VIEW_DIR)
	$(call views_signoff_rc,chambal_rsb_corridor,$(TOP_DIR)/corridor_views_rc)
	for entry in $(HANDOFF_CORNER_CODES); do \
	    corner=$${entry%%:*}; code=$${entry##*:}; \
	    $(CORRIDOR_FLOW) run RUN_SCRIPT=$(abspath flow/chambal_rsb/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner VIEWS_DIR=$(abspath $(CORRIDOR_VIEW_DIR)) VIEW_CONSTRAINTS=$(abspath $(TOP_VIEW_CONSTRAINTS)) \
	        VIEW_SPEF=$(abspath $(TOP_DIR)/corridor_views_rc)/parasitics/$$code.spef \
	        TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(KIT_LIB_DIR))/fakeregfile_64x64.lib $(abspath $(RING_STOP_VIEWS))/ring_stop_typical.lib' \
	        || exit 1; \
	done
	python3 flow/chambal_rsb/corridor_abstract.py $(CORRIDOR_VIEW_DIR)/chambal_rsb.lef $(CORRIDOR_LAYER) \
	    '$(CORRIDOR_AREA)' '$(CORRIDOR_KEEPOUT)'
	touch $@

# Corridor check, an own check: the ECO's DEF and abstract leave the corridor
# and the keep-out open on the corridor's layer, with the stated width and
# tracks
.PHONY: check-corridor selftest-corridor
CORRIDOR_WIDTH := 2.048
CORRIDOR_TRACKS := 32
CORRIDOR_CASES := tests/cases/corridor

#   $(call corridor_check,DEF,LEF,LOG)
corridor_check = python3 scripts/check_corridor.py $(1) $(2) $(KIT_DIR)/lef/asap7_tech_1x_201209.lef chambal_rsb \
    $(CORRIDOR_LAYER) '$(CORRIDOR_AREA)' '$(CORRIDOR_KEEPOUT)' $(CORRIDOR_WIDTH) $(CORRIDOR_TRACKS) 2>&1 | tee $(3)

check-corridor: | $(KIT_STAMP)
	@mkdir -p $(OWN_DIR)
	@set -o pipefail; $(call corridor_check,$(CORRIDOR_DIR)/6_final.def,$(CORRIDOR_VIEW_DIR)/chambal_rsb.lef,$(OWN_DIR)/corridor.log)

# The good case must pass, and a wire placed in the corridor must fail
selftest-corridor: | $(KIT_STAMP)
	@mkdir -p $(OWN_DIR)/selftest; \
	echo "selftest-corridor: the open case must pass"; \
	$(call corridor_check,$(CORRIDOR_CASES)/good.def,$(CORRIDOR_CASES)/abstract.lef,$(OWN_DIR)/selftest/corridor_good.log) > /dev/null; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then echo "selftest-corridor: the open case failed (exit $$status)"; exit 1; fi; \
	echo "selftest-corridor: a wire in the corridor must fail"; \
	$(call corridor_check,$(CORRIDOR_CASES)/wire_in_corridor.def,$(CORRIDOR_CASES)/abstract.lef,$(OWN_DIR)/selftest/corridor.log) > /dev/null; \
	status=$${PIPESTATUS[0]}; \
	$(call expect_miss,selftest-corridor,$(OWN_DIR)/selftest/corridor.log,$$status,check_corridor: FAIL net out wire)
