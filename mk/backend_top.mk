# Back end of the top level chambal_rsb

# This file is read before mk/flow_top.mk, so its keys are recursive and
# the stamps' prerequisites are expanded a second time, once every file is
# read. A key is worked out once, on first use.
.SECONDEXPANSION:

top_once = $(or $(value top_once_$(1)),$(eval top_once_$(1) := $(2))$(value top_once_$(1)))

.PHONY: cts-chambal_rsb route-chambal_rsb final-chambal_rsb picture-chambal_rsb-route pictures

# The stamps lie beside the top's flow, also where TOP_DIR is given on the
# command line for a trial
TOP_STAMPS := $(or $(TOP_DIR),$(BUILD)/chambal_rsb)/stamps

# Stages from the clock tree on free the hold cells that placement bars,
# and read the partition's sign-off views, whose clk pin gives the top's
# leaf the load of the partition's clock net. Both views differ only there,
# and the clocks are ideal until the tree is built.
TOP_BACK_FLOW = $(TOP_FLOW) DELAY_CELLS_BARRED= RING_STOP_VIEWS=$(abspath $(RING_STOP_SIGNOFF_VIEWS))

TOP_CTS_HOOKS := flow/chambal_rsb/clock_setup.tcl flow/chambal_rsb/clock_repair.tcl flow/chambal_rsb/clock_report.tcl \
                 flow/chambal_rsb/partition_drive.tcl \
                 flow/chambal_rsb/partition_insertion.tcl constraints/ring_stop_func.sdc mk/backend_top.mk
TOP_ROUTE_HOOKS := flow/chambal_rsb/route_setup.tcl flow/chambal_rsb/route_repair.tcl flow/chambal_rsb/corridor_open.tcl
TOP_FINAL_HOOKS := flow/chambal_rsb/final_rc.tcl flow/chambal_rsb/final_checks.tcl flow/chambal_rsb/ir_drop.tcl \
                   flow/chambal_rsb/clock_balance.tcl flow/chambal_rsb/clock_swaps.tcl flow/chambal_rsb/clock_choose.py \
                   flow/chambal_rsb/clock_corner.tcl \
                   signoff/chambal_rsb.toml scripts/gds_no_timestamps.py

# The stop on global route overflow is shared with the partition
TOP_ROUTE_HOOKS += flow/scripts/route_overflow.tcl

# The partition's GDS goes into the merge, so its content is part of the key
RING_STOP_GDS := $(BUILD)/ring_stop/flow/results/asap7/ring_stop/base/6_final.gds

TOP_CTS_KEY = $(call top_once,cts,$(call chain_key,$(TOP_PLACE_KEY) $(RS_SIGNOFF_VIEWS_KEY),$(TOP_CTS_HOOKS)))
TOP_ROUTE_KEY = $(call top_once,route,$(call chain_key,$(TOP_CTS_KEY),$(TOP_ROUTE_HOOKS)))
TOP_FINAL_KEY = $(call top_once,final,$(call chain_key,$(TOP_ROUTE_KEY),$(TOP_FINAL_HOOKS) $(wildcard $(RING_STOP_GDS))))

TOP_CTS_STAMP = $(TOP_STAMPS)/cts-$(TOP_CTS_KEY)

# The partition's mean clock insertion, measured on its routed netlist and
# sign-off parasitics at a table of slews at its clock pin
PARTITION_INSERTION = $(or $(TOP_DIR),$(BUILD)/chambal_rsb)/partition_insertion.tcl
PARTITION_INSERTION_SLEWS := 4 8 12 16 20 24 28 32 36 40 50 60 80 100 120

# The sign-off views' clk load is fitted behind a leaf driven at this slew
PARTITION_CLOCK_SLEW := 21

TOP_REPORTS = $(TOP_DIR)/flow/reports/asap7/chambal_rsb/base
CLOCK_BALANCE_DIR = $(TOP_DIR)/clock_balance
# The top's register leaves are offered to the clock balance in this many
# groups of each threshold voltage
CLOCK_BALANCE_LEAF_GROUPS := 3
TOP_ROUTE_STAMP = $(TOP_STAMPS)/route-$(TOP_ROUTE_KEY)
TOP_FINAL_STAMP = $(TOP_STAMPS)/final-$(TOP_FINAL_KEY)

# Clock tree, then setup and hold repair against the built tree with the
# port budgets at the registers' mean arrival

cts-chambal_rsb: $$(TOP_CTS_STAMP)

$(TOP_STAMPS)/cts-%: | $$(TOP_PLACE_STAMP) $$(RS_SIGNOFF_VIEWS_STAMP)
	@echo "cts-chambal_rsb: the partition's mean clock insertion at each corner"
	rm -f $(TOP_STAMPS)/cts-* $(TOP_STAMPS)/route-* $(TOP_STAMPS)/final-* $(PARTITION_INSERTION)
	for entry in slow:SS fast:FF typical:TT; do \
	    IFS=: read -r corner code <<< "$$entry"; \
	    INSERTION_LIBS="$$(ls $(KIT_LIB_DIR)/asap7sc7p5t_*_$${code}_*.lib $(RS_MACRO_LIBS))" \
	    INSERTION_NETLIST=$(RING_STOP_VIEWS)/ring_stop.v \
	    INSERTION_SPEF=$(RS_DIR)/views_rc/parasitics/$$code.spef \
	    INSERTION_SDC=constraints/ring_stop_func.sdc INSERTION_SLEWS="$(PARTITION_INSERTION_SLEWS)" \
	    INSERTION_CORNER=$$corner INSERTION_FILE=$(PARTITION_INSERTION) \
	    sta -no_splash -exit flow/chambal_rsb/partition_insertion.tcl > $(TOP_DIR)/partition_insertion_$$corner.log 2>&1; \
	    grep '^partition insertion:.* at 20 ps' $(TOP_DIR)/partition_insertion_$$corner.log || exit 1; \
	    ! grep -q 'ERROR' $(TOP_DIR)/partition_insertion_$$corner.log || exit 1; \
	done
	test $$(grep -c '^set partition_insertion' $(PARTITION_INSERTION)) -eq 3
	@echo "cts-chambal_rsb: clock tree and repair from the placed database"
	$(TOP_BACK_FLOW) do-cts PARTITION_INSERTION_FILE=$(abspath $(PARTITION_INSERTION))
	touch $@

# Global route with repair on its estimates, then detailed route

route-chambal_rsb: $$(TOP_ROUTE_STAMP)

$(TOP_STAMPS)/route-%: | $$(TOP_CTS_STAMP)
	@echo "route-chambal_rsb: global route and repair"
	rm -f $(TOP_STAMPS)/route-* $(TOP_STAMPS)/final-*
	$(TOP_BACK_FLOW) do-5_1_grt
	@echo "route-chambal_rsb: detailed route"
	$(TOP_BACK_FLOW) do-5_2_route
	touch $@

# Fill cells, final report with the drop analysis, DEF, and the GDS merged
# with the partitions' GDS and the kit's cells, without time stamps

final-chambal_rsb: $$(TOP_FINAL_STAMP)

$(TOP_STAMPS)/final-%: | $$(TOP_ROUTE_STAMP) $$(RING_STOP_GDS)
	@echo "final-chambal_rsb: fill cells, final report, DEF and GDS"
	rm -f $(TOP_STAMPS)/final-*
	$(TOP_BACK_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	@echo "final-chambal_rsb: clock balance on sign-off's extraction of the routed top"
	rm -rf $(CLOCK_BALANCE_DIR)
	mkdir -p $(CLOCK_BALANCE_DIR)
	$(TOP_BACK_FLOW) run RUN_SCRIPT=$(abspath flow/chambal_rsb/clock_balance.tcl) RUN_LOG_NAME_STEM=5_4_clock_write \
	    CLOCK_BALANCE_STEP=write CLOCK_BALANCE_DIR=$(abspath $(CLOCK_BALANCE_DIR)) \
	    CLOCK_BALANCE_LEAF_GROUPS=$(CLOCK_BALANCE_LEAF_GROUPS) | grep '^clock balance:'
	test -s $(CLOCK_BALANCE_DIR)/5_route.def && test -s $(CLOCK_BALANCE_DIR)/5_route.v \
	    && test -s $(CLOCK_BALANCE_DIR)/candidates.txt
	$(call top_signoff_rc,$(CLOCK_BALANCE_DIR)/5_route.def,$(CLOCK_BALANCE_DIR)/rc)
	$(call top_clock_corners,clock_swaps.tcl,$(CLOCK_BALANCE_DIR)/5_route.v,CLOCK_TABLE=$(CLOCK_BALANCE_DIR)/swaps_$$corner.txt \
	    CLOCK_CANDIDATES=$(CLOCK_BALANCE_DIR)/candidates.txt,$(CLOCK_BALANCE_DIR)/swaps_$$corner.txt)
	python3 flow/chambal_rsb/clock_choose.py $(CLOCK_BALANCE_DIR)/candidates.txt $(CLOCK_BALANCE_DIR)/swaps_slow.txt \
	    $(CLOCK_BALANCE_DIR)/swaps_typical.txt $(CLOCK_BALANCE_DIR)/swaps_fast.txt $(CLOCK_BALANCE_DIR)/swaps.txt
	$(TOP_BACK_FLOW) run RUN_SCRIPT=$(abspath flow/chambal_rsb/clock_balance.tcl) RUN_LOG_NAME_STEM=5_4_clock_balance \
	    CLOCK_BALANCE_STEP=apply CLOCK_BALANCE_DIR=$(abspath $(CLOCK_BALANCE_DIR)) | grep '^clock balance:' \
	    | tee $(CLOCK_BALANCE_DIR)/applied.log
	test "$$(grep -c '^clock balance: .* from .* cells$$' $(CLOCK_BALANCE_DIR)/applied.log)" \
	    -eq "$$(grep -c -v '^#' $(CLOCK_BALANCE_DIR)/swaps.txt)"
	$(TOP_BACK_FLOW) do-finish do-gds
	test -s $(TOP_RESULTS)/6_final.gds
	python3 scripts/gds_no_timestamps.py $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds
	@echo "final-chambal_rsb: clock arrivals at each corner on sign-off's extraction"
	$(call top_clock_corners,clock_corner.tcl,$(TOP_RESULTS)/6_final.v,CLOCK_REPORT=$(TOP_REPORTS)/6_final_clock_$$corner.txt,$(TOP_REPORTS)/6_final_clock_$$corner.txt)
	touch $@

# Extract the top as sign-off does, into a folder of its own
#   $(call top_signoff_rc,DEF,FOLDER)
define top_signoff_rc
	signoff run signoff/chambal_rsb.toml --only parasitics -D top_def=$(1) --out $(abspath $(2)) -j 4 \
	    > $(2).log 2>&1; grep -q '^PASS  parasitics' $(2).log \
	        || { echo "final-chambal_rsb: FAIL sign-off's extraction did not pass, see $(2).log"; exit 1; }
endef

# Run a clock script at the slow, typical and fast corners side by side, on
# the extraction of the clock balance, late edges at the slow and typical
# corners and early ones at the fast corner as flat timing reads them
#   $(call top_clock_corners,SCRIPT,NETLIST,SETTINGS,OUTPUT FILE)
define top_clock_corners
	for entry in slow:SS:late typical:TT:late fast:FF:early; do \
	    IFS=: read -r corner code edge <<< "$$entry"; \
	    CLOCK_LIBS="$(call signoff_views_libs,$${code}) $(RING_STOP_SIGNOFF_VIEWS)/ring_stop_$${corner}.lib" \
	    CLOCK_NETLIST=$(2) CLOCK_SPEF=$(CLOCK_BALANCE_DIR)/rc/parasitics/$$code.spef CLOCK_SDC=$(TOP_SDC) \
	    RING_STOP_VIEWS=$(RING_STOP_SIGNOFF_VIEWS) PARTITION_INSERTION_FILE=$(PARTITION_INSERTION) \
	    CLOCK_CORNER=$$corner CLOCK_EDGE=$$edge $(3) \
	    sta -no_splash -threads 1 -exit flow/chambal_rsb/$(1) > $(CLOCK_BALANCE_DIR)/$(basename $(1))_$$corner.log 2>&1 & \
	done; wait
	for corner in slow typical fast; do \
	    test -s $(4) && ! grep -q '^Error' $(CLOCK_BALANCE_DIR)/$(basename $(1))_$$corner.log \
	        || { tail -n 20 $(CLOCK_BALANCE_DIR)/$(basename $(1))_$$corner.log; exit 1; }; \
	done
endef

# The partition is finished by its own target. It is not built from here,
# so that a run of the top never starts the partition's flow beside another.
$(RING_STOP_GDS):
	@echo "final-chambal_rsb: $@ is missing; run make final-ring_stop first"
	@false

# Pictures of the routed top for runs/ and, smaller, the README

picture-chambal_rsb-route: final-chambal_rsb
	@echo "picture-chambal_rsb-route: routed top into runs/chambal_rsb_route.png and runs/chambal_rsb.png"
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(TOP_RESULTS)/6_final.def) \
	    PICTURE_LEFS="$$(echo $(TOP_LEFS))" PICTURE_FILE=$(abspath runs/chambal_rsb_route.png) \
	    PICTURE_WIDTH=960 openroad -no_init -threads 1 -exit flow/chambal_rsb/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(TOP_RESULTS)/6_final.def) \
	    PICTURE_LEFS="$$(echo $(TOP_LEFS))" PICTURE_FILE=$(abspath runs/chambal_rsb.png) \
	    PICTURE_WIDTH=640 openroad -no_init -threads 1 -exit flow/chambal_rsb/picture.tcl

# Every picture in runs/, from the routed levels

pictures: picture-ring_stop picture-ring_stop-route picture-chambal_rsb picture-chambal_rsb-route
