# Clock arrivals of the time-out ECO's top against the corridor ECO's, flat
# across both levels on each layout's sign-off extraction, for the run
# records. A report: it judges nothing.

.PHONY: clock-shift-timeout

CLOCK_SHIFT_DIR = $(OWN_DIR)/clock_shift
CLOCK_SHIFT_CORNERS := slow:SS typical:TT fast:FF

clock-shift-timeout: | $(KIT_STAMP)
	@mkdir -p $(CLOCK_SHIFT_DIR)
	@for layout in corridor:$(CORRIDOR_DIR):chambal_rsb_corridor timeout:$(TIMEOUT_ECO_DIR):chambal_rsb_timeout; do \
	    IFS=: read -r name results level <<< "$$layout"; \
	    for entry in $(CLOCK_SHIFT_CORNERS); do \
	        corner=$${entry%%:*}; code=$${entry##*:}; \
	        libs="$(call own_corner_libs,%CODE%) $(OWN_MACRO_LIBS)"; \
	        FLAT_MODE=func FLAT_CORNER=$$corner FLAT_LIBS="$${libs//%CODE%/$$code}" \
	        FLAT_SDC=constraints/chambal_rsb_func.sdc FLAT_TOP_NETLIST=$$results/6_final.v \
	        FLAT_TOP_SPEF=$(OWN_SIGNOFF_RC)/$$level/parasitics/$$code.spef \
	        FLAT_PARTITION_NETLIST=$(RS_RESULTS)/6_final.v \
	        FLAT_PARTITION_SPEF=$(OWN_SIGNOFF_RC)/ring_stop/parasitics/$$code.spef \
	        CLOCK_ARRIVALS=$(CLOCK_SHIFT_DIR)/$$name.$$corner.txt \
	        sta -no_splash -exit scripts/clock_arrivals.tcl > $(CLOCK_SHIFT_DIR)/$$name.$$corner.log 2>&1 \
	            || { grep -h '^clock_arrivals:\|^flat:' $(CLOCK_SHIFT_DIR)/$$name.$$corner.log; exit 1; }; \
	        grep '^clock_arrivals:' $(CLOCK_SHIFT_DIR)/$$name.$$corner.log | sed "s/^/$$name $$corner: /"; \
	    done; \
	done
	@python3 scripts/clock_shift.py $(CLOCK_SHIFT_DIR)/corridor $(CLOCK_SHIFT_DIR)/timeout \
	    "$(foreach entry,$(CLOCK_SHIFT_CORNERS),$(firstword $(subst :, ,$(entry))))"
