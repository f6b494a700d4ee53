# Own checks beside sign-off

include tools/own_checks.mk

.PHONY: own-checks own-checks-selftest check-flat-timing check-reset-x check-scan check-slvt check-pin-order selftest-pin-order \
        check-clock-skew check-withdrawn selftest-flat-timing selftest-reset-x selftest-scan \
        selftest-slvt selftest-clock-skew selftest-withdrawn selftest-clock-means

OWN_DIR := $(BUILD)/own_checks
OWN_CASES := tests/cases

# Each check with its key in signoff/pending
OWN_CHECKS := check-flat-timing:flat_timing check-reset-x:reset_x check-scan:scan_shift \
              check-slvt:slvt_share check-clock-skew:clock_skew check-withdrawn:withdrawn_macro \
              check-handoff:handoff check-gds-repeat:gds_repeat check-corridor:corridor \
              check-pin-order:pin_order
OWN_SELFTESTS := selftest-flat-timing selftest-reset-x selftest-scan selftest-slvt \
                 selftest-clock-skew selftest-withdrawn selftest-handoff selftest-gds-repeat \
                 selftest-corridor selftest-pin-order selftest-clock-means selftest-route-overflow

# Run every check, count the misses and say which stand in signoff/pending
own-checks:
	@mkdir -p $(OWN_DIR); passed=0; failed=0; listed=0; \
	for entry in $(OWN_CHECKS); do \
	    IFS=: read -r check key <<< "$$entry"; \
	    echo "own-checks: $$check"; \
	    if $(MAKE) --no-print-directory $$check; then \
	        passed=$$((passed + 1)); \
	        echo "own-checks: $$check passed"; \
	    else \
	        failed=$$((failed + 1)); \
	        if grep -q "^$$key[[:space:]]" signoff/pending; then \
	            listed=$$((listed + 1)); \
	            echo "own-checks: $$check FAILED, listed in signoff/pending as $$key"; \
	        else \
	            echo "own-checks: $$check FAILED, not listed in signoff/pending"; \
	        fi; \
	    fi; \
	done; \
	[ $$failed -eq 0 ] || echo "own-checks: $$listed of the $$failed failed checks are listed in signoff/pending"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run every check on its bad case, each of which must fail
own-checks-selftest:
	@passed=0; failed=0; \
	for test in $(OWN_SELFTESTS); do \
	    if $(MAKE) --no-print-directory $$test; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "own-checks-selftest: $$test FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Expect a check to exit 1 with a FAIL line on its bad case
#   $(call expect_miss,NAME,LOG,STATUS,PATTERN)
define expect_miss
	if [ $(3) -eq 1 ] && grep -q -- '$(4)' $(2); then \
	    echo "$(1): the bad case failed as it must"; \
	else \
	    echo "$(1): the bad case was not caught (exit $(3)), see $(2)"; \
	    exit 1; \
	fi
endef

# Libraries

OWN_CELL_GROUPS := AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SEQ_%_nldm_220123 SIMPLE_%_nldm_211120
own_corner_libs = $(foreach vt,R L SL,$(foreach group,$(OWN_CELL_GROUPS),\
    $(KIT_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)VT_$(1),$(group)).lib))
OWN_MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_64x64.lib $(KIT_LIB_DIR)/fakeregfile_32x46.lib
OWN_SLOW_LIBS := $(call own_corner_libs,SS) $(OWN_MACRO_LIBS)
OWN_FAST_LIBS := $(call own_corner_libs,FF) $(OWN_MACRO_LIBS)

# Latest layout, netlist and parasitics of each level

latest_layout = $(firstword $(wildcard $(addprefix $(1)/,6_final.def 5_route.def 4_cts.def 3_place.def)))
is_final = $(and $(wildcard $(1)/6_final.v),$(wildcard $(1)/6_final.spef))

RS_LAYOUT := $(or $(call latest_layout,$(RS_RESULTS)),$(RS_RESULTS)/3_place.def)
TOP_LAYOUT := $(or $(call latest_layout,$(TOP_RESULTS)),$(TOP_RESULTS)/3_place.def)
OWN_TOP_REPORTS := $(TOP_DIR)/flow/reports/asap7/chambal_rsb/base

# A routed level brings its netlist, and its parasitics are those that its
# sign-off run extracted (run the sign-off first); ASAP7 has one set of
# extraction rules, so sign-off's SS, TT and FF files are the same. A placed
# level gets both written from its layout, with wires estimated from placement.
OWN_SIGNOFF_RC := $(BUILD)/signoff
RS_STAGE := $(if $(call is_final,$(RS_RESULTS)),routed,placed)
TOP_STAGE := $(if $(call is_final,$(TOP_RESULTS)),routed,placed)
RS_NETLIST := $(if $(call is_final,$(RS_RESULTS)),$(RS_RESULTS)/6_final.v,$(OWN_DIR)/levels/ring_stop/netlist.v)
RS_SPEF := $(if $(call is_final,$(RS_RESULTS)),$(OWN_SIGNOFF_RC)/ring_stop/parasitics/SS.spef,$(OWN_DIR)/levels/ring_stop/parasitics.spef)
TOP_NETLIST := $(if $(call is_final,$(TOP_RESULTS)),$(TOP_RESULTS)/6_final.v,$(OWN_DIR)/levels/chambal_rsb/netlist.v)
TOP_SPEF := $(if $(call is_final,$(TOP_RESULTS)),$(OWN_SIGNOFF_RC)/chambal_rsb/parasitics/SS.spef,$(OWN_DIR)/levels/chambal_rsb/parasitics.spef)

# Write a placed level's netlist and estimated parasitics
#   $(call level_files,NAME,LAYOUT,LEFS,LIBS)
define level_files
	@echo "$(1): netlist and estimated parasitics from $(2)"
	@mkdir -p $(OWN_DIR)/levels/$(1)
	@LEVEL_DEF=$(2) LEVEL_LEFS="$$(echo $(3))" LEVEL_LIBS="$$(echo $(4))" LEVEL_RC=$(KIT_DIR)/setRC.tcl \
	LEVEL_NETLIST=$(OWN_DIR)/levels/$(1)/netlist.v LEVEL_SPEF=$(OWN_DIR)/levels/$(1)/parasitics.spef \
	openroad -no_init -no_splash -exit scripts/level_parasitics.tcl > $(OWN_DIR)/levels/$(1)/parasitics.log 2>&1 \
	    || { grep '^level_parasitics:' $(OWN_DIR)/levels/$(1)/parasitics.log; exit 1; }
	@grep '^level_parasitics:' $(OWN_DIR)/levels/$(1)/parasitics.log
endef

$(OWN_DIR)/levels/ring_stop/netlist.v: $(RS_LAYOUT) scripts/level_parasitics.tcl | $(KIT_STAMP)
	$(call level_files,ring_stop,$(RS_LAYOUT),$(RS_LEFS),$(OWN_SLOW_LIBS))

$(OWN_DIR)/levels/chambal_rsb/netlist.v: $(TOP_LAYOUT) scripts/level_parasitics.tcl | $(KIT_STAMP)
	$(call level_files,chambal_rsb,$(TOP_LAYOUT),$(TOP_LEFS),$(OWN_SLOW_LIBS) $(RING_STOP_VIEWS)/ring_stop_slow.lib)

$(OWN_DIR)/levels/%/parasitics.spef: $(OWN_DIR)/levels/%/netlist.v
	test -s $@

# Run one flat session
#   $(call flat_run,SCRIPT,LOG,MODE,CORNER,LIBS,SDC,TOP_NETLIST,TOP_SPEF,PARTITION_NETLIST,PARTITION_SPEF)
define flat_run
	FLAT_MODE=$(strip $(3)) FLAT_CORNER=$(strip $(4)) FLAT_LIBS="$(strip $(5))" FLAT_SDC=$(strip $(6)) \
	FLAT_TOP_NETLIST=$(strip $(7)) FLAT_TOP_SPEF=$(strip $(8)) \
	FLAT_PARTITION_NETLIST=$(strip $(9)) FLAT_PARTITION_SPEF=$(strip $(10)) \
	FLAT_REPORT=$(basename $(strip $(2))).rpt \
	sta -no_splash -exit $(strip $(1)) 2>&1 | tee $(strip $(2)) | grep --line-buffered -E '^(flat|flat_timing|clock_skew):'
endef

# Flat timing across the hierarchy: setup at the slow corner and hold at the
# fast one, in both modes

check-flat-timing: $(RS_NETLIST) $(RS_SPEF) $(TOP_NETLIST) $(TOP_SPEF) | $(KIT_STAMP)
	@mkdir -p $(OWN_DIR)/flat_timing; failed=0; \
	echo "check-flat-timing: ring_stop $(RS_STAGE) ($(RS_NETLIST)), chambal_rsb $(TOP_STAGE) ($(TOP_NETLIST))"; \
	for run in func:slow func:fast shift:slow shift:fast; do \
	    IFS=: read -r mode corner <<< "$$run"; \
	    if [ $$corner = slow ]; then libs="$(OWN_SLOW_LIBS)"; else libs="$(OWN_FAST_LIBS)"; fi; \
	    echo "check-flat-timing: mode $$mode, $$corner corner"; \
	    set -o pipefail; \
	    $(call flat_run,scripts/flat_timing.tcl,$(OWN_DIR)/flat_timing/$${mode}_$$corner.log,$$mode,$$corner,$$libs,\
	        constraints/chambal_rsb_$$mode.sdc,$(TOP_NETLIST),$(TOP_SPEF),$(RS_NETLIST),$(RS_SPEF)) \
	        || failed=$$((failed + 1)); \
	done; \
	echo "check-flat-timing: $$((4 - failed)) of 4 runs passed"; \
	[ $$failed -eq 0 ]

selftest-flat-timing: | $(KIT_STAMP)
	@mkdir -p $(OWN_DIR)/selftest; \
	echo "selftest-flat-timing: a crossing path of delay cells must miss setup"; \
	$(call flat_run,scripts/flat_timing.tcl,$(OWN_DIR)/selftest/flat_timing.log,func,slow,$(OWN_SLOW_LIBS),\
	    $(OWN_CASES)/flat_timing/chambal_rsb.sdc,$(OWN_CASES)/flat_timing/chambal_rsb.v,none,\
	    $(OWN_CASES)/flat_timing/ring_stop.v,none); \
	status=$${PIPESTATUS[0]}; \
	$(call expect_miss,selftest-flat-timing,$(OWN_DIR)/selftest/flat_timing.log,$$status,flat_timing: FAIL setup)

# Clock insertion at the partitions' pins and skew at the port registers,
# at the slow and fast corners

check-clock-skew: $(RS_NETLIST) $(RS_SPEF) $(TOP_NETLIST) $(TOP_SPEF) | $(KIT_STAMP)
	@mkdir -p $(OWN_DIR)/clock_skew; failed=0; \
	echo "check-clock-skew: ring_stop $(RS_STAGE), chambal_rsb $(TOP_STAGE)"; \
	for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(OWN_SLOW_LIBS)"; else libs="$(OWN_FAST_LIBS)"; fi; \
	    echo "check-clock-skew: $$corner corner"; \
	    set -o pipefail; \
	    $(call flat_run,scripts/clock_skew.tcl,$(OWN_DIR)/clock_skew/$$corner.log,func,$$corner,$$libs,\
	        constraints/chambal_rsb_func.sdc,$(TOP_NETLIST),$(TOP_SPEF),$(RS_NETLIST),$(RS_SPEF)) \
	        || failed=$$((failed + 1)); \
	done; \
	echo "check-clock-skew: $$((2 - failed)) of 2 corners passed"; \
	[ $$failed -eq 0 ]

selftest-clock-skew: | $(KIT_STAMP)
	@mkdir -p $(OWN_DIR)/selftest; \
	echo "selftest-clock-skew: a port register behind delay cells must break the skew limit"; \
	$(call flat_run,scripts/clock_skew.tcl,$(OWN_DIR)/selftest/clock_skew.log,func,slow,$(OWN_SLOW_LIBS),\
	    $(OWN_CASES)/clock_skew/chambal_rsb.sdc,$(OWN_CASES)/clock_skew/chambal_rsb.v,none,\
	    $(OWN_CASES)/clock_skew/ring_stop.v,none); \
	status=$${PIPESTATUS[0]}; \
	$(call expect_miss,selftest-clock-skew,$(OWN_DIR)/selftest/clock_skew.log,$$status,clock_skew: FAIL ring_clk)

# Four-state reset run of the top's RTL

RESET_X_BENCH := tests/reset_x/reset_x_tb.sv
RESET_X_MODELS := macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v tb/cells/ICGx1_ASAP7_75t_R.v

$(OWN_DIR)/reset_x/files.f: designs/chambal_rsb.json $(RESET_X_BENCH) mk/own_checks.mk
	@mkdir -p $(dir $@)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@
	@printf '%s\n' $(RESET_X_MODELS) $(RESET_X_BENCH) >> $@

check-reset-x: $(OWN_DIR)/reset_x/files.f
	@echo "check-reset-x: chambal_rsb RTL from an unknown start, resets at their minimum length"
	@$(call simulate,$<,reset_x_tb,,$(OWN_DIR)/reset_x/run.log,,) | grep --line-buffered '^reset_x:\|ERROR'; \
	status=$${PIPESTATUS[0]}; \
	[ $$status -eq 0 ] && grep -q '^reset_x: PASS' $(OWN_DIR)/reset_x/run.log

selftest-reset-x:
	@mkdir -p $(OWN_DIR)/selftest
	@echo "selftest-reset-x: a ready from a register without reset must be caught"
	@printf '%s\n' $(OWN_CASES)/reset_x/chambal_rsb_unreset_ready.sv $(RESET_X_BENCH) > $(OWN_DIR)/selftest/reset_x.f
	@$(call simulate,$(OWN_DIR)/selftest/reset_x.f,reset_x_tb,,$(OWN_DIR)/selftest/reset_x.log,,) \
	    | grep --line-buffered '^reset_x: [0-9A-Z]'; \
	status=$${PIPESTATUS[0]}; \
	$(call expect_miss,selftest-reset-x,$(OWN_DIR)/selftest/reset_x.log,$$status,reset_x: FAIL)

# Scan shift through every chain, on each level's netlist with the kit's
# cell models

SCAN_BENCH := tests/scan_shift
SCAN_CELLS := $(OWN_DIR)/cells
SCAN_CELL_FILES := AO_%_TT_201020 INVBUF_%_TT_201020 OA_%_TT_201020 SEQ_%_TT_220101 SIMPLE_%_TT_201020
SCAN_MODELS := $(foreach vt,R L SL,$(foreach file,$(SCAN_CELL_FILES),$(SCAN_CELLS)/$(subst %,$(vt)VT,$(file)).v)) \
               macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v

# Copy the kit's cell models for each threshold voltage, which the kit gives
# for RVT only. Flop and latch outputs get 10 ps, so that a zero-delay clock
# tree cannot race the data along a chain.
scan_words = $(subst _, ,$(1))
$(SCAN_CELLS)/%.v: $(KIT_STAMP) mk/own_checks.mk
	@mkdir -p $(dir $@)
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(patsubst %VT,%,$(word 2,$(call scan_words,$*)))/g' \
	    -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' \
	    $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_$(subst $(word 2,$(call scan_words,$*)),RVT,$*).v > $@

# Chain lengths from a stitching report, as plusargs
#   $(call scan_lengths,REPORT)
scan_lengths = awk 'NR > 1 { count[$$1]++ } END { for (chain in count) printf "+length_%d=%d ", chain, count[chain] }' $(1)

# Flush one level's chains
#   $(call scan_run,LEVEL,BENCH_TOP,NETLISTS,PLUSARGS)
define scan_run
	mkdir -p $(OWN_DIR)/scan/$(1); \
	printf '%s\n' $(SCAN_MODELS) $(3) $(SCAN_BENCH)/scan_flush.sv $(SCAN_BENCH)/$(2).sv > $(OWN_DIR)/scan/$(1)/files.f; \
	echo "$(1): chain lengths $(4)"; \
	$(call simulate_netlist,$(OWN_DIR)/scan/$(1)/files.f,$(2),$(4),$(OWN_DIR)/scan/$(1)/run.log) \
	    | grep --line-buffered '^scan_flush:\|ERROR'; \
	status=$${PIPESTATUS[0]}
endef

RS_SCAN_REPORT := $(RS_REPORTS)/scan_chains.txt
TOP_SCAN_REPORT := $(OWN_TOP_REPORTS)/scan_chains.txt

# The top's chains 0 to 15 run through the partitions, 4r + k through chain
# k of u_ring_stopR, and 16 to 18 through the top's own flops.
check-scan: $(SCAN_MODELS) $(RS_NETLIST) $(TOP_NETLIST)
	@failed=0; \
	echo "check-scan: ring_stop $(RS_STAGE) ($(RS_NETLIST))"; \
	test -r $(RS_SCAN_REPORT) || { echo "check-scan: cannot read $(RS_SCAN_REPORT)"; exit 1; }; \
	lengths=$$($(call scan_lengths,$(RS_SCAN_REPORT))); \
	$(call scan_run,ring_stop,ring_stop_scan_tb,$(RS_NETLIST),$$lengths); \
	[ $$status -eq 0 ] && grep -q '^scan_flush: ring_stop: PASS' $(OWN_DIR)/scan/ring_stop/run.log || failed=$$((failed + 1)); \
	echo "check-scan: chambal_rsb $(TOP_STAGE) ($(TOP_NETLIST))"; \
	test -r $(TOP_SCAN_REPORT) || { echo "check-scan: cannot read $(TOP_SCAN_REPORT)"; exit 1; }; \
	lengths=$$(for ring in 0 1 2 3; do \
	    awk -v ring=$$ring 'NR > 1 { count[$$1]++ } END { for (chain in count) printf "+length_%d=%d ", 4 * ring + chain, count[chain] }' \
	        $(RS_SCAN_REPORT); done; $(call scan_lengths,$(TOP_SCAN_REPORT))); \
	$(call scan_run,chambal_rsb,chambal_rsb_scan_tb,$(RS_NETLIST) $(TOP_NETLIST),$$lengths); \
	[ $$status -eq 0 ] && grep -q '^scan_flush: chambal_rsb: PASS' $(OWN_DIR)/scan/chambal_rsb/run.log || failed=$$((failed + 1)); \
	echo "check-scan: $$((2 - failed)) of 2 levels passed"; \
	[ $$failed -eq 0 ]

selftest-scan: $(SCAN_MODELS)
	@echo "selftest-scan: a chain that skips a flop must be caught"; \
	lengths=$$($(call scan_lengths,$(OWN_CASES)/scan_shift/scan_chains.txt)); \
	$(call scan_run,selftest,ring_stop_scan_tb,$(OWN_CASES)/scan_shift/ring_stop_skipped_flop.v,$$lengths); \
	$(call expect_miss,selftest-scan,$(OWN_DIR)/scan/selftest/run.log,$$status,scan_flush: ring_stop: FAIL)

# SLVT share of each level's latest layout

check-slvt:
	@python3 scripts/slvt_share.py ring_stop $(RS_LAYOUT) chambal_rsb $(TOP_LAYOUT)

selftest-slvt:
	@mkdir -p $(OWN_DIR)/selftest
	@echo "selftest-slvt: a layout with four SLVT cells in ten must fail"
	@python3 scripts/slvt_share.py ring_stop $(OWN_CASES)/slvt_share/ring_stop_slvt_heavy.def \
	    | tee $(OWN_DIR)/selftest/slvt_share.log; \
	status=$${PIPESTATUS[0]}; \
	$(call expect_miss,selftest-slvt,$(OWN_DIR)/selftest/slvt_share.log,$$status,slvt_share: FAIL)

# Absence of the withdrawn macro: the kit copy, every netlist, layout, GDS
# and view of both levels, and the design files of the repository. The
# documents and the kit setup script name it on purpose and are left out.

WITHDRAWN_PLACES := $(KIT_DIR) $(RS_DIR)/synth/ring_stop.v $(TOP_DIR)/synth/chambal_rsb.v \
    $(sort $(wildcard $(addprefix $(RS_RESULTS)/*.,v def gds) $(addprefix $(TOP_RESULTS)/*.,v def gds)) \
        $(RS_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds) $(RING_STOP_VIEWS) \
    Makefile mk tools rtl macros tb model constraints designs flow/ring_stop flow/chambal_rsb flow/scripts \
    signoff/ring_stop.toml signoff/chambal_rsb.toml tests/reset_x tests/scan_shift

check-withdrawn: | $(KIT_STAMP)
	@bash scripts/check_withdrawn.sh $(WITHDRAWN_PLACES)

selftest-withdrawn:
	@mkdir -p $(OWN_DIR)/selftest
	@echo "selftest-withdrawn: a netlist with an instance of the withdrawn macro must fail"
	@bash scripts/check_withdrawn.sh $(OWN_CASES)/check_withdrawn | tee $(OWN_DIR)/selftest/check_withdrawn.log; \
	status=$${PIPESTATUS[0]}; \
	$(call expect_miss,selftest-withdrawn,$(OWN_DIR)/selftest/check_withdrawn.log,$$status,check_withdrawn: FAIL)

# Pin order of the handed-over top against release 1.3.1's, pin for pin: the
# die's edge must not change

PIN_ORDER_REFERENCE := tests/cases/pin_order/chambal_rsb_1.3.1.txt

check-pin-order:
	@mkdir -p $(OWN_DIR)
	@set -o pipefail; python3 scripts/pin_order_compare.py $(HANDOFF_DIR)/chambal_rsb/chambal_rsb_pin_order.txt \
	    $(PIN_ORDER_REFERENCE) 2>&1 | tee $(OWN_DIR)/pin_order.log

# The flow's clock report of one partition at 14.1 ps from the top's mean,
# where flat timing gives 1.2 ps, as the released views and the driven
# insertion gave it, must fail
selftest-clock-means:
	@mkdir -p $(OWN_DIR)/selftest; \
	echo "selftest-clock-means: a flow clock report 12.9 ps off flat timing must fail"; \
	python3 scripts/clock_means_compare.py $(OWN_CASES)/clock_means/flat.log $(OWN_CASES)/clock_means/flow_slow.txt \
	    $(OWN_CASES)/clock_means/flow_typical_off.txt $(OWN_CASES)/clock_means/flow_fast.txt \
	    > $(OWN_DIR)/selftest/clock_means.log 2>&1; \
	status=$$?; \
	$(call expect_miss,selftest-clock-means,$(OWN_DIR)/selftest/clock_means.log,$$status,clock_means_compare: FAIL 1 partition corners)

selftest-pin-order:
	@mkdir -p $(OWN_DIR)/selftest; \
	echo "selftest-pin-order: a pin moved by one position must fail"; \
	python3 scripts/pin_order_compare.py tests/cases/pin_order/partial0_valid_moved.txt $(PIN_ORDER_REFERENCE) \
	    > $(OWN_DIR)/selftest/pin_order.log 2>&1; \
	status=$$?; \
	$(call expect_miss,selftest-pin-order,$(OWN_DIR)/selftest/pin_order.log,$$status,pin_order_compare: FAIL 1 differences)

# The flow's stop on global route overflow, on a report with one gcell edge
# over and on one that ends inside an entry

ROUTE_OVERFLOW_CHECK := openroad -no_init -no_splash -exit scripts/check_route_overflow.tcl

selftest-route-overflow:
	@mkdir -p $(OWN_DIR)/selftest; \
	echo "selftest-route-overflow: one gcell edge over capacity must stop the flow"; \
	ROUTE_OVERFLOW_REPORT=$(OWN_CASES)/route_overflow/one_edge_over.rpt $(ROUTE_OVERFLOW_CHECK) \
	    > $(OWN_DIR)/selftest/route_overflow_one_edge.log 2>&1; \
	status=$$?; \
	$(call expect_miss,selftest-route-overflow,$(OWN_DIR)/selftest/route_overflow_one_edge.log,$$status,route overflow: FAIL 1 gcell edges); \
	echo "selftest-route-overflow: a report cut inside an entry must stop the flow"; \
	ROUTE_OVERFLOW_REPORT=$(OWN_CASES)/route_overflow/cut_entry.rpt $(ROUTE_OVERFLOW_CHECK) \
	    > $(OWN_DIR)/selftest/route_overflow_cut_entry.log 2>&1; \
	status=$$?; \
	$(call expect_miss,selftest-route-overflow,$(OWN_DIR)/selftest/route_overflow_cut_entry.log,$$status,route overflow: cannot read)
