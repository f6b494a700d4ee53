# ring_stop flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_DIR := $(PROJECT_ROOT)/flow/ring_stop
SHARED_DIR := $(PROJECT_ROOT)/flow/scripts

# Design and kit
export DESIGN_NAME = ring_stop
export DESIGN_NICKNAME = ring_stop
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_ROOT)/build/kit/asap7
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ring_stop.sdc
export VERILOG_FILES ?= $(PROJECT_ROOT)/build/ring_stop/synth/ring_stop.v

# Libraries: slow and fast corners, typical-only macro views in both. RVT
# comes first for taps, ties and fill, and synthesis mixes all three.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeregfile_64x64 fakeregfile_32x46
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS += $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform bars the xp cells, which also bars the HB delay cells that
# hold repair needs, so the xp drives are listed one by one here. The HB
# cells stay barred until hold repair after the clock tree, because port
# buffering and repair would take them for plain buffers (DELAY_CELLS_BARRED
# empty frees them). DFFHQx4 has no scan twin. The override keeps the
# platform from replacing the list.
DELAY_CELLS_BARRED ?= HB*
override export DONT_USE_CELLS = *x1p*_ASAP7* \
    *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
    INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* \
    SDF* ICG* DFFHQx4* DFFLQx4* $(DELAY_CELLS_BARRED)

# Floorplan
# From the synthesis with the waiting-entry rule: 2,514.0 um2 of cells,
# 275.3 um2 more for 3,776 scan flops and 672.4 um2 of macros fill 52% of a
# 56.16 x 118.584 um core, with four rows of margin all round. The height of
# 216 rows keeps the top near 1.6:1 with the 36 um band between the rows.
export DIE_AREA ?= 0 0 120.744 58.32
export CORE_AREA ?= 1.08 1.08 119.664 57.24
export POST_FLOORPLAN_TCL = $(SHARED_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(PARTITION_DIR)/ring_pins.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_DIR)/macros.tcl
export MACRO_ORDER = fakeregfile_64x64 fakeregfile_32x46
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(SHARED_DIR)/tapcell.tcl
export PDN_TCL = $(PARTITION_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# The output registers of the snoop and event groups are held in front of
# their band pins through global placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PARTITION_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SHARED_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PARTITION_DIR)/port_registers_release.tcl
export PRE_IO_PLACEMENT_TCL = $(PARTITION_DIR)/band_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 4
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100

# Clock tree
# One tree of BUFx12 for the flops and the clock gates in front of the
# macros. A slew aim of 50 ps at SS keeps the clock pins under 60 ps at the
# typical corner, and the skew bound stops the builder from spending skew on
# timing. The repair behind the tree runs in POST_CTS_TCL, once the
# constraints are read again against the built tree, and the flow's
# SDC_FILE is gone by then, so its path goes under a name of its own.
export PRE_CTS_TCL = $(PARTITION_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(PARTITION_DIR)/cts_post.tcl
export RING_STOP_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_R -root_buf BUFx12f_ASAP7_75t_R -max_slew 50 -max_skew 40

# Repair margins from the clock tree on. Hold is repaired to 10 ps, so that
# the 4 to 6 ps that flat timing at the top reads worse than the partition
# alone stays met. The floorplan's setup repair reads the same variables, so
# they stay 0 until the back end's make sets REPAIR_MARGIN.
REPAIR_MARGIN ?= 0
export SETUP_SLACK_MARGIN = $(REPAIR_MARGIN)
export HOLD_SLACK_MARGIN = $(REPAIR_MARGIN)

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PARTITION_DIR)/grt_post.tcl

# Detailed route
export POST_DETAIL_ROUTE_TCL = $(PARTITION_DIR)/route_post.tcl

# Fill and final report
# The register files have no layout of their own, so the GDS keeps them as
# empty cells.
export POST_FILLCELL_TCL = $(PARTITION_DIR)/fill_post.tcl
export POST_FINAL_REPORT_TCL = $(PARTITION_DIR)/final_post.tcl
export GDS_ALLOW_EMPTY = fake.*
