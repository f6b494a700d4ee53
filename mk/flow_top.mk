# Physical flow of the top level chambal_rsb

# Stages rerun on a change of content, as for the partition: each stage's
# stamp is named by a key that hashes its inputs and the key of the stage
# before it.

.PHONY: synth-chambal_rsb floorplan-chambal_rsb place-chambal_rsb picture-chambal_rsb

# Inputs of the top, with the partition as a black box from its views and
# the cell libraries and dont-use list of the partition

TOP_DIR := $(BUILD)/chambal_rsb
TOP_SDC ?= constraints/chambal_rsb.sdc
TOP_MODULES := chambal_rsb ahb_slave completion_merge context_table register_file ring_counters \
               register_handshake_fabric register_handshake_ring request_steering reset_control \
               reset_sync sync_2ff sram_2p_64x64 clock_gate answer_registers
TOP_RTL := $(addprefix rtl/,$(addsuffix .v,$(TOP_MODULES)))
TOP_CONFIG := flow/chambal_rsb/config.mk
TOP_RESULTS := $(TOP_DIR)/flow/results/asap7/chambal_rsb/base

RING_STOP_VIEWS := $(BUILD)/ring_stop/views
TOP_VIEWS := $(RING_STOP_VIEWS)/ring_stop.lef $(RING_STOP_VIEWS)/ring_stop_slow.lib $(RING_STOP_VIEWS)/ring_stop_fast.lib
TOP_SLOW_LIBS := $(RS_SLOW_LIBS)
TOP_MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_64x64.lib $(RING_STOP_VIEWS)/ring_stop_slow.lib
TOP_DONT_USE := $(RS_DONT_USE)
TOP_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_[RL]_1x_*.lef \
            $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_*.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef \
            $(RING_STOP_VIEWS)/ring_stop.lef

TOP_FLOOR_HOOKS := $(TOP_CONFIG) flow/scripts/scan_swap.tcl flow/chambal_rsb/floorplan.tcl \
                   flow/chambal_rsb/macros.tcl \
                   flow/chambal_rsb/pdn.tcl flow/chambal_rsb/pdn_post.tcl flow/chambal_rsb/corridor.tcl \
                   flow/chambal_rsb/bumps.tcl $(TOP_VIEWS)
TOP_PLACE_HOOKS := flow/scripts/scan_stitch.tcl flow/chambal_rsb/pins.tcl flow/chambal_rsb/pin_plan.tcl \
                   flow/chambal_rsb/port_buffers.tcl flow/chambal_rsb/placed.tcl flow/chambal_rsb/legal.tcl \
                   flow/chambal_rsb/group_slack.tcl

TOP_SYNTH_KEY := $(call chain_key,$(KIT_KEY),$(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS) tools/synth.tcl mk/flow_top.mk)
TOP_FLOOR_KEY := $(call chain_key,$(TOP_SYNTH_KEY),$(TOP_FLOOR_HOOKS))
TOP_PLACE_KEY := $(call chain_key,$(TOP_FLOOR_KEY),$(TOP_PLACE_HOOKS))

TOP_SYNTH_STAMP := $(TOP_DIR)/stamps/synth-$(TOP_SYNTH_KEY)
TOP_FLOOR_STAMP := $(TOP_DIR)/stamps/floorplan-$(TOP_FLOOR_KEY)
TOP_PLACE_STAMP := $(TOP_DIR)/stamps/place-$(TOP_PLACE_KEY)

# The flow, on the kit copy, with the team's tools
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
    WORK_HOME=$(abspath $(TOP_DIR)/flow) \
    KIT_DIR=$(abspath $(KIT_DIR)) \
    RING_STOP_VIEWS=$(abspath $(RING_STOP_VIEWS)) \
    TOP_SDC=$(abspath $(TOP_SDC)) \
    NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_VARS)

# Synthesis, the partitions as black boxes

synth-chambal_rsb: $(TOP_SYNTH_STAMP)

$(TOP_SYNTH_STAMP): | $(KIT_STAMP) $(TOP_VIEWS)
	@echo "synth-chambal_rsb: synthesizing $(words $(TOP_RTL)) files against $(TOP_SDC)"
	rm -rf $(TOP_DIR)/stamps/synth-* $(TOP_DIR)/synth
	$(call synthesize,chambal_rsb,$(TOP_RTL),$(TOP_SDC),$(TOP_DIR)/synth,$(TOP_SLOW_LIBS),$(TOP_MACRO_LIBS),$(TOP_LEFS),$(TOP_DONT_USE),$(KIT_DIR)/setRC.tcl)
	test -s $(TOP_DIR)/synth/chambal_rsb.v
	mkdir -p $(dir $@) && touch $@

$(TOP_VIEWS):
	$(MAKE) --no-print-directory views-ring_stop

# Floorplan: outline, partitions, keep-out, context table, taps, grid and bumps

floorplan-chambal_rsb: $(TOP_FLOOR_STAMP)

$(TOP_FLOOR_STAMP): | $(TOP_SYNTH_STAMP)
	@echo "floorplan-chambal_rsb: floorplan from the synthesized netlist"
	rm -f $(TOP_DIR)/stamps/floorplan-* $(TOP_DIR)/stamps/place-*
	rm -rf $(TOP_DIR)/flow
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_DIR)/synth/chambal_rsb.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	touch $@

# Global placement with pins and port buffers, where the timing is judged
# and the checks that CI holds the flow to are made, then legalization, so
# that the floorplan check and the picture see every cell on its site

place-chambal_rsb: $(TOP_PLACE_STAMP)

place: place-chambal_rsb

$(TOP_PLACE_STAMP): | $(TOP_FLOOR_STAMP)
	@echo "place-chambal_rsb: pins, port buffers and global placement"
	rm -f $(TOP_DIR)/stamps/place-*
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@echo "place-chambal_rsb: repair and detailed placement"
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Picture of the placed top for runs/, taken once the top is routed, as for
# the partition

picture-chambal_rsb: final-chambal_rsb
	@echo "picture-chambal_rsb: placed top into runs/chambal_rsb_place.png"
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(TOP_RESULTS)/3_place.def) \
	    PICTURE_LEFS="$$(echo $(TOP_LEFS))" PICTURE_FILE=$(abspath runs/chambal_rsb_place.png) \
	    PICTURE_WIDTH=960 openroad -no_init -threads 1 -exit flow/chambal_rsb/picture.tcl
