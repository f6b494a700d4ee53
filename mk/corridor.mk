# Monitor corridor of the top

.PHONY: check-corridor selftest-corridor

# The corridor runs on M6 from the keep-out west to the block's edge, 32
# tracks wide, and M6 is open over the keep-out as well
CORRIDOR_AREA := 0 76.976 70 79.024
CORRIDOR_LAYER := M6
CORRIDOR_KEEPOUT := $(shell sed -n "s/^export KEEPOUT_AREA = //p" flow/chambal_rsb/config.mk)
CORRIDOR_WIDE_SPACING := 0.072
CORRIDOR_TRACK := 0.064
CORRIDOR_WIDTH := 2.048
CORRIDOR_TRACKS := 32
CORRIDOR_CASES := tests/cases/corridor

# Mark the corridor in the pictures of the routed top
picture-chambal_rsb-route: private export PICTURE_CORRIDOR = $(CORRIDOR_AREA)

# Corridor check, an own check: the top's DEF and abstract leave the
# corridor and the keep-out open on the corridor's layer, with the stated
# width and tracks
#   $(call corridor_check,DEF,LEF,LOG)
corridor_check = python3 scripts/check_corridor.py $(1) $(2) $(KIT_DIR)/lef/asap7_tech_1x_201209.lef chambal_rsb \
    $(CORRIDOR_LAYER) '$(CORRIDOR_AREA)' '$(CORRIDOR_KEEPOUT)' $(CORRIDOR_WIDTH) $(CORRIDOR_TRACKS) 2>&1 | tee $(3)

check-corridor: | $(KIT_STAMP)
	@mkdir -p $(OWN_DIR)
	@set -o pipefail; $(call corridor_check,$(TOP_RESULTS)/6_final.def,$(TOP_VIEW_DIR)/chambal_rsb.lef,$(OWN_DIR)/corridor.log)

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
