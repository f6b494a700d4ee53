# Sign-off views of the ring_stop partition

.PHONY: views-ring_stop-signoff

RING_STOP_SIGNOFF_VIEWS := $(BUILD)/ring_stop/signoff_views
export RING_STOP_SIGNOFF_VIEWS

# The top hangs each partition's clk pin on a leaf of this cell, which is
# driven with the tree's slew
SIGNOFF_VIEWS_CLOCK_DRIVER := BUFx6f_ASAP7_75t_R
SIGNOFF_VIEWS_CLOCK_SLEW := $(PARTITION_CLOCK_SLEW)

RS_SIGNOFF_VIEWS_KEY = $(call once,signoff_views,$(call chain_key,$(RS_VIEWS_KEY) $(SIGNOFF_VIEWS_CLOCK_DRIVER) \
    $(SIGNOFF_VIEWS_CLOCK_SLEW),flow/ring_stop/signoff_views.tcl mk/signoff_views.mk))
RS_SIGNOFF_VIEWS_STAMP = $(RS_DIR)/stamps/signoff_views-$(RS_SIGNOFF_VIEWS_KEY)

# The cell libraries of one corner, by its code, as the hand-off check reads them
signoff_views_libs = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120 INVBUF_$(vt)VT_$(1)_nldm_220122 \
    OA_$(vt)VT_$(1)_nldm_211120 SEQ_$(vt)VT_$(1)_nldm_220123 SIMPLE_$(vt)VT_$(1)_nldm_211120, \
    $(KIT_LIB_DIR)/asap7sc7p5t_$(group).lib)) $(RS_MACRO_LIBS)

# The released views with the clk pin's capacitance measured as the top's
# clock leaf sees the clock wire inside, one corner a session. The abstract
# and the netlist are the released ones.
views-ring_stop-signoff: $$(RS_SIGNOFF_VIEWS_STAMP)

$(RS_DIR)/stamps/signoff_views-%: | $$(RS_VIEWS_STAMP)
	@echo "views-ring_stop-signoff: timing views into $(RING_STOP_SIGNOFF_VIEWS)"
	rm -f $(RS_DIR)/stamps/signoff_views-*
	rm -rf $(RING_STOP_SIGNOFF_VIEWS)
	mkdir -p $(RING_STOP_SIGNOFF_VIEWS)
	cp $(RING_STOP_VIEWS)/ring_stop.lef $(RING_STOP_VIEWS)/ring_stop.v $(RING_STOP_SIGNOFF_VIEWS)/
	for entry in slow:SS fast:FF typical:TT; do \
	    corner=$${entry%%:*}; code=$${entry##*:}; log=$(RING_STOP_SIGNOFF_VIEWS)/signoff_views_$$corner.log; \
	    SIGNOFF_VIEWS_CORNER=$$corner SIGNOFF_VIEWS_LIBS="$(call signoff_views_libs,$${code})" \
	    SIGNOFF_VIEWS_NETLIST=$(RING_STOP_VIEWS)/ring_stop.v SIGNOFF_VIEWS_SPEF=$(RS_DIR)/views_rc/parasitics/$$code.spef \
	    SIGNOFF_VIEWS_SOURCE=$(RING_STOP_VIEWS)/ring_stop_$$corner.lib \
	    SIGNOFF_VIEWS_TARGET=$(RING_STOP_SIGNOFF_VIEWS)/ring_stop_$$corner.lib \
	    SIGNOFF_VIEWS_CLOCK_DRIVER=$(SIGNOFF_VIEWS_CLOCK_DRIVER) SIGNOFF_VIEWS_CLOCK_SLEW=$(SIGNOFF_VIEWS_CLOCK_SLEW) \
	    sta -no_splash -threads 1 -exit flow/ring_stop/signoff_views.tcl > $$log 2>&1; \
	    status=$$?; grep '^signoff_views:' $$log; \
	    if grep -E '^(Warning|Error)' $$log | grep -q -v '^Warning 1212:'; then \
	        echo "views-ring_stop-signoff: FAIL the timer warned, see $$log"; exit 1; fi; \
	    test $$status -eq 0 && test -s $(RING_STOP_SIGNOFF_VIEWS)/ring_stop_$$corner.lib || exit 1; \
	done
	touch $@
