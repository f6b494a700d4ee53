# Kit and physical flow of the ring_stop partition

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# A stage reruns when the content of its inputs changes, whatever the file
# dates say. Its key hashes its own inputs with the key of the stage before
# it, and it leaves a stamp named by that key. An input that is not there
# yet, such as a view before its stage has run, counts as absent by name.
chain_key = $(shell (echo $(1); for file in $(sort $(2)); do \
    if [ -f "$$file" ]; then cat "$$file"; else echo "absent $$file"; fi; done) | sha256sum | cut -c1-16)

.PHONY: kit synth-ring_stop floorplan-ring_stop place-ring_stop equiv-ring_stop \
        views-ring_stop picture-ring_stop place

# Kit: the ASAP7 platform without the withdrawn macro

KIT_DIR := $(BUILD)/kit/asap7
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
KIT_KEY := $(call chain_key,$(shell find $(KIT_SOURCE) -type f | sort | xargs cat | sha256sum),flow/kit/setup_kit.sh)
KIT_STAMP := $(BUILD)/kit/.key-$(KIT_KEY)

kit: $(KIT_STAMP)

$(KIT_STAMP):
	rm -f $(BUILD)/kit/.key-*
	bash flow/kit/setup_kit.sh $(KIT_SOURCE) $(KIT_DIR)
	touch $@

# Inputs of the partition

RS_DIR := $(BUILD)/ring_stop
RS_SDC ?= constraints/ring_stop.sdc
RS_MODULES := ring_stop request_parity outstanding_table find_first_set completion_engine \
              injection_queue snoop_queue answer_timeout drain_control sram_2p_64x64 sram_2p_32x46 clock_gate
RS_RTL ?= $(addprefix rtl/,$(addsuffix .v,$(RS_MODULES)))
RS_CONFIG := flow/ring_stop/config.mk
RS_RESULTS := $(RS_DIR)/flow/results/asap7/ring_stop/base
RS_REPORTS := $(RS_DIR)/flow/reports/asap7/ring_stop/base

KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
RS_SLOW_LIBS := $(foreach vt,R L SL,$(foreach group,SEQ INVBUF AO OA SIMPLE,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_*.lib))
RS_MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_64x64.lib $(KIT_LIB_DIR)/fakeregfile_32x46.lib
RS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_[RL]_1x_*.lef \
           $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_*.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef \
           $(KIT_DIR)/lef/fakeregfile_32x46.lef
RS_DONT_USE := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
               INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* SDF* ICG* HB* DFFHQx4* DFFLQx4*

RS_FLOOR_HOOKS := $(RS_CONFIG) flow/scripts/scan_swap.tcl flow/scripts/tapcell.tcl \
                  flow/ring_stop/ring_pins.tcl flow/ring_stop/macros.tcl flow/ring_stop/pdn.tcl
RS_PLACE_HOOKS := flow/scripts/scan_stitch.tcl flow/ring_stop/band_pins.tcl flow/ring_stop/pin_plan.tcl \
                  flow/ring_stop/port_registers.tcl flow/ring_stop/port_registers_release.tcl

RS_SYNTH_KEY := $(call chain_key,$(KIT_KEY),$(RS_RTL) $(RS_SDC) tools/synth.tcl tools/tools.mk mk/flow.mk)
RS_FLOOR_KEY := $(call chain_key,$(RS_SYNTH_KEY),$(RS_FLOOR_HOOKS))
RS_PLACE_KEY := $(call chain_key,$(RS_FLOOR_KEY),$(RS_PLACE_HOOKS))
RS_CHECK_KEY := $(call chain_key,$(RS_PLACE_KEY),flow/scripts/check_place.tcl flow/scripts/write_def.tcl)
RS_EQUIV_KEY := $(call chain_key,$(RS_CHECK_KEY),$(EQUIV_TOOL_FILES))
RS_VIEWS_FROM_KEY := $(if $(wildcard $(RS_FINAL_STAMP)),$(RS_FINAL_KEY),$(RS_CHECK_KEY))
RS_VIEWS_KEY := $(call chain_key,$(RS_VIEWS_FROM_KEY),flow/ring_stop/views.tcl flow/scripts/view_derates.tcl)

RS_SYNTH_STAMP := $(RS_DIR)/stamps/synth-$(RS_SYNTH_KEY)
RS_FLOOR_STAMP := $(RS_DIR)/stamps/floorplan-$(RS_FLOOR_KEY)
RS_PLACE_STAMP := $(RS_DIR)/stamps/place-$(RS_PLACE_KEY)
RS_CHECK_STAMP := $(RS_DIR)/stamps/check-$(RS_CHECK_KEY)
RS_EQUIV_STAMP := $(RS_DIR)/stamps/equiv-$(RS_EQUIV_KEY)
RS_VIEWS_STAMP := $(RS_DIR)/stamps/views-$(RS_VIEWS_KEY)

# The flow, on the kit copy, with the team's tools
RS_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(RS_CONFIG)) \
    WORK_HOME=$(abspath $(RS_DIR)/flow) \
    PLATFORM_DIR=$(abspath $(KIT_DIR)) \
    SDC_FILE=$(abspath $(RS_SDC)) \
    VERILOG_FILES=$(abspath $(RS_DIR)/synth/ring_stop.v) \
    NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_VARS)

# Synthesis

synth-ring_stop: $(RS_SYNTH_STAMP)

$(RS_SYNTH_STAMP): | $(KIT_STAMP)
	@echo "synth-ring_stop: synthesizing $(words $(RS_RTL)) files against $(RS_SDC)"
	rm -rf $(RS_DIR)/stamps/synth-* $(RS_DIR)/synth
	$(call synthesize,ring_stop,$(RS_RTL),$(RS_SDC),$(RS_DIR)/synth,$(RS_SLOW_LIBS),$(RS_MACRO_LIBS),$(RS_LEFS),$(RS_DONT_USE),$(KIT_DIR)/setRC.tcl)
	test -s $(RS_DIR)/synth/ring_stop.v
	mkdir -p $(dir $@) && touch $@

# Floorplan: outline, ring pins, scan flops, macros, taps and power grid

floorplan-ring_stop: $(RS_FLOOR_STAMP)

$(RS_FLOOR_STAMP): | $(RS_SYNTH_STAMP)
	@echo "floorplan-ring_stop: floorplan from the synthesized netlist"
	rm -f $(RS_DIR)/stamps/floorplan-* $(RS_DIR)/stamps/place-* $(RS_DIR)/stamps/check-*
	rm -rf $(RS_DIR)/flow
	mkdir -p $(RS_RESULTS)
	cp $(RS_DIR)/synth/ring_stop.v $(RS_RESULTS)/1_2_yosys.v
	cp $(RS_SDC) $(RS_RESULTS)/1_2_yosys.sdc
	$(RS_FLOW) do-1_synth do-floorplan
	touch $@

# Placement through detailed placement, scan chains stitched after the first
# global placement, then the checks that CI holds the flow to

place-ring_stop: $(RS_CHECK_STAMP)

place: place-ring_stop

$(RS_PLACE_STAMP): | $(RS_FLOOR_STAMP)
	@echo "place-ring_stop: global placement, scan stitching, pins, repair, detailed placement"
	rm -f $(RS_DIR)/stamps/place-* $(RS_DIR)/stamps/check-*
	$(RS_FLOW) do-place
	touch $@

$(RS_CHECK_STAMP): | $(RS_PLACE_STAMP)
	@echo "place-ring_stop: checking constraints, placement, macros and supplies"
	rm -f $(RS_DIR)/stamps/check-*
	$(RS_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/check_place.tcl) RUN_LOG_NAME_STEM=3_check
	$(RS_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/write_def.tcl) RUN_LOG_NAME_STEM=2_floorplan_def DEF_STAGE=2_floorplan
	touch $@

# Equivalence of the placed netlist with the RTL

equiv-ring_stop: $(RS_EQUIV_STAMP)

$(RS_EQUIV_STAMP): | $(RS_CHECK_STAMP)
	@echo "equiv-ring_stop: placed netlist against the RTL"
	rm -f $(RS_DIR)/stamps/equiv-*
	$(call equivalence,ring_stop,$(RS_RTL),$(RS_RESULTS)/3_place.v,$(RS_DIR)/equiv,$(RS_DIR)/synth/stages,$(RS_SLOW_LIBS) $(RS_MACRO_LIBS))
	touch $@

# Views for the top: abstract, netlist and one timing view a corner, each
# corner in a session of its own, with its parasitics once the partition is
# routed. They come from the routed database when final-ring_stop has built
# it, else from the placed one.

views-ring_stop: $(RS_VIEWS_STAMP)

$(RS_VIEWS_STAMP): | $(RS_CHECK_STAMP)
	@echo "views-ring_stop: LEF abstract, netlist and timing views from the latest database"
	rm -f $(RS_DIR)/stamps/views-*
	rm -f $(RS_DIR)/views/*.spef
	mkdir -p $(RS_DIR)/views
	$(if $(wildcard $(RS_FINAL_STAMP)),$(call views_signoff_rc,ring_stop,$(RS_DIR)/views_rc))
	for entry in slow:SS fast:FF typical:TT; do \
	    corner=$${entry%%:*}; code=$${entry##*:}; \
	    $(RS_FLOW) run RUN_SCRIPT=$(abspath flow/ring_stop/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner VIEWS_DIR=$(abspath $(RS_DIR)/views) VIEW_CONSTRAINTS=$(abspath $(RS_SDC)) \
	        VIEW_SPEF=$(abspath $(RS_DIR)/views_rc)/parasitics/$$code.spef || exit 1; \
	done
	touch $@

# Extract a routed level's parasitics as its sign-off does, by running that
# one check of the sign-off command into a folder of its own, so that the
# level's timing views are written on the wires that its sign-off times
#   $(call views_signoff_rc,LEVEL,FOLDER)
define views_signoff_rc
	@echo "views: sign-off's extraction of $(1) into $(2)"
	@mkdir -p $(2)
	@signoff run signoff/$(1).toml --only parasitics --out $(abspath $(2)) -j 4 > $(2).log 2>&1; \
	    grep -q '^PASS  parasitics' $(2).log \
	        || { echo "views: FAIL the sign-off extraction of $(1) did not pass, see $(2).log"; exit 1; }; \
	    for code in SS TT FF; do test -s $(2)/parasitics/$$code.spef \
	        || { echo "views: FAIL $(2)/parasitics/$$code.spef is missing"; exit 1; }; done
endef

# Picture of the placed partition for runs/. It waits for the routed
# partition, so that it shows the placement of the layout that is handed over.

picture-ring_stop: final-ring_stop
	@echo "picture-ring_stop: placed partition into runs/ring_stop_place.png"
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(RS_RESULTS)/3_place.def) \
	    PICTURE_LEFS="$$(ls $(RS_LEFS))" PICTURE_FILE=$(abspath runs/ring_stop_place.png) \
	    PICTURE_WIDTH=800 openroad -no_init -threads 1 -exit flow/scripts/picture.tcl
