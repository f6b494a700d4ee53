# Sign-off of every level

.PHONY: signoff release

SIGNOFF_RECORD := $(BUILD)/make_signoff
# The partition, then the top
SIGNOFF_LEVELS := ring_stop chambal_rsb

# Build both levels to GDS, then run the sign-off command on each level in
# turn, collect the hand-off views, which are timed against those runs, and
# run the own checks, the hand-off check among them. Each build step is a
# make of its own, because the partition's views and the top's keys are
# worked out from the stamps that the step before leaves. The two sign-off
# runs never overlap, because one takes about 20 minutes and up to 36 GB.
signoff:
	@mkdir -p $(SIGNOFF_RECORD)
	@echo "signoff: building ring_stop to GDS"
	$(MAKE) --no-print-directory final-ring_stop
	@echo "signoff: writing the views of the routed ring_stop"
	$(MAKE) --no-print-directory views-ring_stop
	$(MAKE) --no-print-directory views-ring_stop-signoff
	@echo "signoff: building chambal_rsb to GDS"
	$(MAKE) --no-print-directory final-chambal_rsb
	@for level in $(SIGNOFF_LEVELS); do \
	    echo "signoff: signoff run signoff/$$level.toml, log in $(SIGNOFF_RECORD)/$$level.log"; \
	    signoff run signoff/$$level.toml > $(SIGNOFF_RECORD)/$$level.log 2>&1; \
	    echo "signoff: $$level: exit $$?, $$(tail -n 1 $(SIGNOFF_RECORD)/$$level.log)"; \
	done
	@echo "signoff: hand-off views, timed against these sign-off runs, log in $(SIGNOFF_RECORD)/handoff.log"
	@$(MAKE) --no-print-directory handoff > $(SIGNOFF_RECORD)/handoff.log 2>&1; \
	    echo "signoff: handoff: exit $$?, $$(grep '^handoff_compare:' $(SIGNOFF_RECORD)/handoff.log | tail -n 1)"
	@echo "signoff: own checks, log in $(SIGNOFF_RECORD)/own_checks.log"
	@$(MAKE) --no-print-directory own-checks 2>&1 | tee $(SIGNOFF_RECORD)/own_checks.log | grep --line-buffered '^own-checks:'
	@echo "signoff: summary"; \
	signed=1; \
	for level in $(SIGNOFF_LEVELS); do \
	    verdict=$$(tail -n 1 $(SIGNOFF_RECORD)/$$level.log); \
	    printf 'signoff:   %-12s %s\n' $$level "$$verdict"; \
	    case "$$verdict" in "SIGNOFF PASS "*) ;; *) signed=0 ;; esac; \
	done; \
	checks=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(SIGNOFF_RECORD)/own_checks.log | tail -n 1); \
	printf 'signoff:   %-12s %s\n' "own checks" "$$checks"; \
	case "$$checks" in *" passed, 0 failed") ;; *) signed=0 ;; esac; \
	if [ $$signed -eq 1 ]; then \
	    echo "signoff: every level passed and every own check passed, so the design is signed off"; \
	else \
	    echo "signoff: not signed off; what failed is the next work, and each miss needs its row in signoff/pending"; \
	    exit 1; \
	fi

# Release bars on the signed-off layouts, each level into a folder of its own
# so that the top's level check still reads the partition's sign-off run
RELEASE_RECORD := $(BUILD)/signoff_release

release:
	@mkdir -p $(RELEASE_RECORD)
	@signed=1; \
	for level in $(SIGNOFF_LEVELS); do \
	    echo "release: signoff run signoff/$$level.toml --release, log in $(RELEASE_RECORD)/$$level.log"; \
	    signoff run signoff/$$level.toml --release --out $(RELEASE_RECORD)/$$level > $(RELEASE_RECORD)/$$level.log 2>&1; \
	    verdict=$$(tail -n 1 $(RELEASE_RECORD)/$$level.log); \
	    echo "release: $$level: $$verdict"; \
	    case "$$verdict" in "SIGNOFF PASS "*) ;; *) signed=0 ;; esac; \
	done; \
	if [ $$signed -eq 1 ]; then \
	    echo "release: every level passes the release bars"; \
	else \
	    echo "release: a level misses the release bars"; \
	    exit 1; \
	fi

# Worst setup (SS) and hold (FF) slack of the top's sign-off by pin group,
# for the run records
.PHONY: margins
margins:
	@echo "margins: ring_stop, functional mode"
	@python3 scripts/group_margins.py flow/ring_stop/pin_plan.tcl \
	    $(BUILD)/signoff/ring_stop/timing/func/SS/sta.tsv $(BUILD)/signoff/ring_stop/timing/func/FF/sta.tsv
	@echo "margins: chambal_rsb, functional mode"
	@python3 scripts/group_margins.py flow/chambal_rsb/pin_plan.tcl \
	    $(BUILD)/signoff/chambal_rsb/timing/func/SS/sta.tsv $(BUILD)/signoff/chambal_rsb/timing/func/FF/sta.tsv

# Band wire of the snoop and partial groups of the routed top, with the bit
# pairs that cross between the partitions' pins and the top's pins
.PHONY: band-wire
band-wire:
	@python3 scripts/band_wire.py $(TOP_RESULTS)/6_final.def $(RING_STOP_VIEWS)/ring_stop.lef

# Mean clock arrival of the top's flops and of each partition's, flat across
# both levels with sign-off's parasitics, late edge at SS and TT, early at FF,
# against the flow's clock reports of the routed top at each corner
.PHONY: clock-means
CLOCK_MEAN_CORNERS := SS:slow:late TT:typical:late FF:fast:early
CLOCK_MEANS_RC ?= $(BUILD)/signoff
clock-means:
	@mkdir -p $(OWN_DIR); rm -f $(OWN_DIR)/clock_means.log; set -o pipefail; \
	for entry in $(CLOCK_MEAN_CORNERS); do \
	    IFS=: read -r code corner edge <<< "$$entry"; \
	    libs="$(foreach vt,R L SL,$(foreach group,AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SEQ_%_nldm_220123 SIMPLE_%_nldm_211120,$(KIT_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)VT_CODE,$(group)).lib)) $(KIT_LIB_DIR)/fakeregfile_64x64.lib $(KIT_LIB_DIR)/fakeregfile_32x46.lib"; \
	    FLAT_MODE=func FLAT_CORNER=$$corner FLAT_LIBS="$${libs//CODE/$$code}" FLAT_SDC=constraints/chambal_rsb_func.sdc \
	    FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(CLOCK_MEANS_RC)/chambal_rsb/parasitics/$$code.spef \
	    FLAT_PARTITION_NETLIST=$(RS_RESULTS)/6_final.v FLAT_PARTITION_SPEF=$(CLOCK_MEANS_RC)/ring_stop/parasitics/$$code.spef \
	    CLOCK_EDGE=$$edge sta -no_splash -exit scripts/clock_means.tcl 2>&1 | grep '^clock_means:' \
	        | tee -a $(OWN_DIR)/clock_means.log || exit 1; \
	done
	@python3 scripts/clock_means_compare.py $(OWN_DIR)/clock_means.log \
	    $(foreach corner,slow typical fast,$(TOP_REPORTS)/6_final_clock_$(corner).txt)
