# Floorplan and scan checks

.PHONY: check-floorplan check-floorplan-ring_stop check-floorplan-chambal_rsb check-floorplan-selftest

FLOORPLAN_CHECK := openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
TOP_PIN_PLAN := flow/chambal_rsb/pin_plan.tcl
RS_PIN_PLAN := flow/ring_stop/pin_plan.tcl

# Hold the placed levels to the floorplan, scan and layer targets

check-floorplan: check-floorplan-ring_stop check-floorplan-chambal_rsb

check-floorplan-ring_stop: place-ring_stop
	@echo "check-floorplan: ring_stop on $(RS_RESULTS)/3_place.def"
	FLOORPLAN_DESIGN=ring_stop \
	FLOORPLAN_DEF=$(RS_RESULTS)/3_place.def \
	FLOORPLAN_START_DEF=$(RS_RESULTS)/2_floorplan.def \
	FLOORPLAN_LEFS="$$(ls $(RS_LEFS))" \
	FLOORPLAN_CONFIG=$(RS_CONFIG) \
	FLOORPLAN_PIN_PLAN=$(RS_PIN_PLAN) \
	$(FLOORPLAN_CHECK)

check-floorplan-chambal_rsb: place-chambal_rsb
	@echo "check-floorplan: chambal_rsb on $(TOP_RESULTS)/3_place.def"
	FLOORPLAN_DESIGN=chambal_rsb \
	FLOORPLAN_DEF=$(TOP_RESULTS)/3_place.def \
	FLOORPLAN_LEFS="$$(ls $(TOP_LEFS))" \
	FLOORPLAN_CONFIG=$(TOP_CONFIG) \
	FLOORPLAN_PIN_PLAN=$(TOP_PIN_PLAN) \
	$(FLOORPLAN_CHECK)

# Show that the check fails on small bad floorplans
# Each case names the design, the layout and the check that must fail. The
# partition's pins as planned must then pass the pin plan check.

FLOORPLAN_CASES := tests/cases/floorplan
FLOORPLAN_CASE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                       $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                       $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
                       $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef \
                       $(FLOORPLAN_CASES)/ring_stop_outline.lef
FLOORPLAN_SELFTESTS := \
    chambal_rsb:top_cell_in_keepout:keepout \
    chambal_rsb:top_chain_mixes_clocks:scan_chains \
    chambal_rsb:top_pin_bit_out_of_order:pin_plan \
    chambal_rsb:top_pin_outside_span:pin_plan \
    ring_stop:partition_pin_on_wrong_edge:pin_sides \
    ring_stop:partition_pin_bit_out_of_order:pin_plan \
    ring_stop:partition_pin_outside_span:pin_plan \
    ring_stop:partition_pin_before_macro:pin_plan

check-floorplan-selftest:
	@mkdir -p $(BUILD); passed=0; failed=0; \
	for case in $(FLOORPLAN_SELFTESTS); do \
	    IFS=: read -r design name check <<< "$$case"; \
	    echo "check-floorplan-selftest: $$name must fail $$check"; \
	    FLOORPLAN_DESIGN=$$design \
	    FLOORPLAN_DEF=$(FLOORPLAN_CASES)/$$name.def \
	    FLOORPLAN_LEFS="$(FLOORPLAN_CASE_LEFS)" \
	    FLOORPLAN_CONFIG=flow/$$design/config.mk \
	    FLOORPLAN_PIN_PLAN=flow/$$design/pin_plan.tcl \
	    $(FLOORPLAN_CHECK) > $(BUILD)/check_floorplan_$$name.log 2>&1; \
	    status=$$?; \
	    grep '^check_floorplan:' $(BUILD)/check_floorplan_$$name.log; \
	    if [ $$status -eq 1 ] && grep -q "^check_floorplan: FAIL $$check:" $(BUILD)/check_floorplan_$$name.log; then \
	        echo "check-floorplan-selftest: $$name failed $$check as it must"; \
	        passed=$$((passed + 1)); \
	    else \
	        echo "check-floorplan-selftest: $$name was not caught (exit $$status)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "check-floorplan-selftest: partition_pins_as_planned must pass pin_plan"; \
	python3 $(FLOORPLAN_CASES)/make_partition_pin_cases.py --good $(BUILD)/partition_pins_as_planned.def; \
	FLOORPLAN_DESIGN=ring_stop \
	FLOORPLAN_DEF=$(BUILD)/partition_pins_as_planned.def \
	FLOORPLAN_LEFS="$(FLOORPLAN_CASE_LEFS)" \
	FLOORPLAN_CONFIG=$(RS_CONFIG) \
	FLOORPLAN_PIN_PLAN=$(RS_PIN_PLAN) \
	$(FLOORPLAN_CHECK) > $(BUILD)/check_floorplan_partition_pins_as_planned.log 2>&1; \
	grep '^check_floorplan: .*pin_plan:' $(BUILD)/check_floorplan_partition_pins_as_planned.log; \
	if grep -q '^check_floorplan: PASS pin_plan:' $(BUILD)/check_floorplan_partition_pins_as_planned.log; then \
	    echo "check-floorplan-selftest: partition_pins_as_planned passed pin_plan as it must"; \
	    passed=$$((passed + 1)); \
	else \
	    echo "check-floorplan-selftest: partition_pins_as_planned did not pass pin_plan"; \
	    failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
