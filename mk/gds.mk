# GDS that repeats: the same database gives the same bytes

.PHONY: check-gds-repeat selftest-gds-repeat

GDS_REPEAT_DIR = $(OWN_DIR)/gds_repeat

# Write the GDS of each level twice more from its routed database, as the
# final stage does, and hold both writes to the checksum of the GDS as
# built. The GDS as built is put back in any case.
check-gds-repeat:
	@mkdir -p $(GDS_REPEAT_DIR); failed=0; \
	bash scripts/gds_repeat.sh ring_stop $(RS_RESULTS)/6_final.gds $(GDS_REPEAT_DIR) \
	    bash -c '$(RS_BACK_FLOW) do-gds && python3 scripts/gds_no_timestamps.py $(RS_RESULTS)/6_1_merged.gds $(RS_RESULTS)/6_final.gds' \
	    || failed=$$((failed + 1)); \
	bash scripts/gds_repeat.sh chambal_rsb $(TOP_RESULTS)/6_final.gds $(GDS_REPEAT_DIR) \
	    bash -c '$(TOP_BACK_FLOW) do-gds && python3 scripts/gds_no_timestamps.py $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds' \
	    || failed=$$((failed + 1)); \
	echo "check-gds-repeat: $$((2 - failed)) of 2 layouts repeat"; \
	[ $$failed -eq 0 ]

# Bad case: a writer that keeps its time stamps gives other bytes a second
# later, and must fail; the same writer with the stamps cleared must pass
selftest-gds-repeat:
	@mkdir -p $(OWN_DIR)/selftest/gds_repeat; \
	gds=$(OWN_DIR)/selftest/gds_repeat/cell.gds; log=$(OWN_DIR)/selftest/gds_repeat/stamped.log; \
	echo "selftest-gds-repeat: a GDS written with time stamps must fail"; \
	python3 $(OWN_CASES)/gds_repeat/write_cell.py $$gds || exit 1; \
	bash scripts/gds_repeat.sh cell $$gds $(OWN_DIR)/selftest/gds_repeat \
	    python3 $(OWN_CASES)/gds_repeat/write_cell.py $$gds > $$log 2>&1; \
	status=$$?; \
	$(call expect_miss,selftest-gds-repeat,$$log,$$status,gds_repeat: FAIL cell); \
	echo "selftest-gds-repeat: the same GDS without time stamps must pass"; \
	python3 $(OWN_CASES)/gds_repeat/write_cell.py $$gds --no-timestamps > /dev/null || exit 1; \
	bash scripts/gds_repeat.sh cell $$gds $(OWN_DIR)/selftest/gds_repeat \
	    python3 $(OWN_CASES)/gds_repeat/write_cell.py $$gds --no-timestamps > $$log.clean 2>&1 \
	    || { echo "selftest-gds-repeat: the clean case failed, see $$log.clean"; exit 1; }; \
	echo "selftest-gds-repeat: the clean case passed"
