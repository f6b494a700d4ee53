# Back end of the ring_stop partition

# This file is read before mk/flow.mk, so its keys are recursive and the
# stamps' prerequisites are expanded a second time, once every file is read.
# A key is worked out once, on first use.
.SECONDEXPANSION:

once = $(or $(value once_$(1)),$(eval once_$(1) := $(2))$(value once_$(1)))

.PHONY: cts-ring_stop grt-ring_stop route-ring_stop final-ring_stop views-ring_stop-final \
        signoff-ring_stop picture-ring_stop-route

RS_STAMPS := $(BUILD)/ring_stop/stamps

# Stages from the clock tree on free the hold cells that placement bars, and
# repair to a margin of 10 ps
RS_BACK_FLOW = $(RS_FLOW) DELAY_CELLS_BARRED= REPAIR_MARGIN=10

RS_CTS_HOOKS := flow/ring_stop/cts_pre.tcl flow/ring_stop/cts_post.tcl
RS_GRT_HOOKS := flow/ring_stop/grt_pre.tcl flow/ring_stop/grt_post.tcl flow/scripts/route_overflow.tcl
RS_ROUTE_HOOKS := flow/ring_stop/route_post.tcl flow/ring_stop/eco.tcl
RS_FINAL_HOOKS := flow/ring_stop/fill_post.tcl flow/ring_stop/final_post.tcl scripts/gds_no_timestamps.py

RS_CTS_KEY = $(call once,cts,$(call chain_key,$(RS_CHECK_KEY),$(RS_CTS_HOOKS) mk/backend.mk))
RS_GRT_KEY = $(call once,grt,$(call chain_key,$(RS_CTS_KEY),$(RS_GRT_HOOKS)))
RS_ROUTE_KEY = $(call once,route,$(call chain_key,$(RS_GRT_KEY),$(RS_ROUTE_HOOKS)))
RS_FINAL_KEY = $(call once,final,$(call chain_key,$(RS_ROUTE_KEY),$(RS_FINAL_HOOKS)))

RS_CTS_STAMP = $(RS_STAMPS)/cts-$(RS_CTS_KEY)
RS_GRT_STAMP = $(RS_STAMPS)/grt-$(RS_GRT_KEY)
RS_ROUTE_STAMP = $(RS_STAMPS)/route-$(RS_ROUTE_KEY)
RS_FINAL_STAMP = $(RS_STAMPS)/final-$(RS_FINAL_KEY)

# Clock tree, then setup and hold repair against the built tree

cts-ring_stop: $$(RS_CTS_STAMP)

$(RS_STAMPS)/cts-%: | $$(RS_CHECK_STAMP)
	@echo "cts-ring_stop: clock tree and repair from the placed database"
	rm -f $(RS_STAMPS)/cts-* $(RS_STAMPS)/grt-* $(RS_STAMPS)/route-* $(RS_STAMPS)/final-*
	$(RS_BACK_FLOW) do-cts
	touch $@

# Global route with repair and antenna repair

grt-ring_stop: $$(RS_GRT_STAMP)

$(RS_STAMPS)/grt-%: | $$(RS_CTS_STAMP)
	@echo "grt-ring_stop: global route, repair on routed estimates, antennas"
	rm -f $(RS_STAMPS)/grt-* $(RS_STAMPS)/route-* $(RS_STAMPS)/final-*
	$(RS_BACK_FLOW) do-5_1_grt
	touch $@

# Detailed route, then the ECO round on the extracted database for what the
# router's timing left

route-ring_stop: $$(RS_ROUTE_STAMP)

$(RS_STAMPS)/route-%: | $$(RS_GRT_STAMP)
	@echo "route-ring_stop: detailed route"
	rm -f $(RS_STAMPS)/route-* $(RS_STAMPS)/final-*
	$(RS_BACK_FLOW) do-5_2_route
	@echo "route-ring_stop: ECO round on the routed database"
	$(RS_BACK_FLOW) run RUN_SCRIPT=$(abspath flow/ring_stop/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco
	touch $@

# Fill, final report with the layout and netlist, GDS merge. The GDS loses
# its time stamps, so that the same database always gives the same bytes.

final-ring_stop: $$(RS_FINAL_STAMP)

$(RS_STAMPS)/final-%: | $$(RS_ROUTE_STAMP)
	@echo "final-ring_stop: fill cells, final report, DEF and GDS"
	rm -f $(RS_STAMPS)/final-*
	$(RS_BACK_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	test -s $(RS_RESULTS)/6_final.gds
	python3 scripts/gds_no_timestamps.py $(RS_RESULTS)/6_1_merged.gds $(RS_RESULTS)/6_final.gds
	touch $@

# Views of the routed partition. A make of its own reads the final stamp, so
# that views-ring_stop takes the routed database.

views-ring_stop-final: final-ring_stop
	$(MAKE) --no-print-directory views-ring_stop

# Whole sign-off of the routed partition. It takes about 20 minutes and up
# to 36 GB, so nothing else heavy may run beside it.

signoff-ring_stop: final-ring_stop
	@echo "signoff-ring_stop: signoff/ring_stop.toml into $(BUILD)/signoff/ring_stop"
	signoff run signoff/ring_stop.toml

# Picture of the routed partition for runs/

picture-ring_stop-route: final-ring_stop
	@echo "picture-ring_stop-route: routed partition into runs/ring_stop_route.png"
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(RS_RESULTS)/6_final.def) \
	    PICTURE_LEFS="$$(ls $(RS_LEFS))" PICTURE_FILE=$(abspath runs/ring_stop_route.png) \
	    PICTURE_WIDTH=800 openroad -no_init -threads 1 -exit flow/scripts/picture.tcl
