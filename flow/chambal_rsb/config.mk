# Top level chambal_rsb

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BUILD_DIR ?= $(PROJECT_DIR)/build
TOP_FLOW_DIR := $(PROJECT_DIR)/flow/chambal_rsb

# Design and kit
export DESIGN_NAME = chambal_rsb
export DESIGN_NICKNAME = chambal_rsb
export PLATFORM = asap7
KIT_DIR ?= $(BUILD_DIR)/kit/asap7
export PLATFORM_DIR = $(KIT_DIR)

# Constraints, also read again at the end to find any that match nothing
TOP_SDC ?= $(PROJECT_DIR)/constraints/chambal_rsb.sdc
export SDC_FILE = $(TOP_SDC)
export CONSTRAINTS_FILE = $(TOP_SDC)

# Cells as in the partition, the first threshold voltage for flops and clock
# buffers, no DFFHQx4 (it has no scan twin), and the override keeps the
# platform from replacing the list. The HB delay cells stay barred through
# placement, because the timing-driven placement took them as buffers on
# setup paths. Hold repair after the clock tree needs them again, so the
# stages from the tree on run with DELAY_CELLS_BARRED empty.
export ASAP7_USE_VT = RVT LVT SLVT
DELAY_CELLS_BARRED ?= HB*
override export DONT_USE_CELLS = *x1p*_ASAP7* \
    *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
    INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* \
    SDF* ICG* DFFHQx4* DFFLQx4* $(DELAY_CELLS_BARRED)

# Partition and context table views
RING_STOP_VIEWS ?= $(BUILD_DIR)/ring_stop/views
export RING_STOP_VIEWS
RING_STOP_LEF = $(RING_STOP_VIEWS)/ring_stop.lef
export CONTEXT_MACRO = fakeregfile_64x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(CONTEXT_MACRO).lef $(RING_STOP_LEF)

# Corners: slow for setup, fast for hold, macros in both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/$(CONTEXT_MACRO).lib \
                        $(RING_STOP_VIEWS)/ring_stop_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/$(CONTEXT_MACRO).lib \
                        $(RING_STOP_VIEWS)/ring_stop_fast.lib

# Floorplan sizes
export PORT_STRIP_WIDTH = 4.0
export PARTITION_CHANNEL = 6.0
export BAND_HEIGHT = 36.0
export KEEPOUT_AREA = 70 68 90 88

# Monitor corridor on M6 from the keep-out to the west edge, 32 tracks wide.
# Wide metal keeps the spacing from the die's wires there, and the router a
# track more.
export CORRIDOR_AREA = 0 76.976 70 79.024
export CORRIDOR_LAYER = M6
export CORRIDOR_WIDE_SPACING = 0.072
export CORRIDOR_TRACK = 0.064
export CORE_MARGIN_WIDTH = 0.54

# Derive the outline from the partition: two partitions and the channel across,
# two partitions and the band up, and a port strip along every edge. The
# extra 0.6 um and 0.2 um absorb the partitions' snap to the routing tracks,
# which only moves them up and to the right, so no strip ends under 4 um.
RING_STOP_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(RING_STOP_LEF) 2>/dev/null)
DIE_WIDTH := $(shell echo $(RING_STOP_SIZE) | awk '{printf "%.3f", 2 * $(PORT_STRIP_WIDTH) + 2 * $$1 + $(PARTITION_CHANNEL) + 0.6}')
DIE_HEIGHT := $(shell echo $(RING_STOP_SIZE) | awk '{printf "%.3f", 2 * $(PORT_STRIP_WIDTH) + 2 * $$2 + $(BAND_HEIGHT) + 0.2}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_WIDTH) $(CORE_MARGIN_WIDTH) \
                   $(shell echo $(DIE_WIDTH) $(DIE_HEIGHT) | awk '{printf "%.3f %.3f", $$1 - $(CORE_MARGIN_WIDTH), $$2 - $(CORE_MARGIN_WIDTH)}')

# Scan flops, then partitions and keep-out, then the context table
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export PRE_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_post.tcl

# Pins and port buffers
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/port_buffers.tcl
export DONT_BUFFER_PORTS = 1
export IO_PLACER_H = M4
export IO_PLACER_V = M7
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
export LOCAL_INPUT_BUFFER_CELL = BUFx12f_ASAP7_75t_L

# Routing layers: M8 and M9 carry only the power mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement, scan chains stitched after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/placed.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/legal.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree: the clock slew is bounded in clock_setup.tcl. The step after
# the tree (clock_repair.tcl) moves or delays each partition's clock pin
# until its registers' mean arrival, from the partition's measured insertion
# (PARTITION_INSERTION_FILE), is within the tolerance (ps) of the top's
# mean, reads the constraints again and repairs. From the tree on, the
# partition's timing views are its sign-off views, whose clk pin carries the
# load that its distributed clock net puts on the top's leaf. Setup is
# repaired to 20 ps, because sign-off's extraction read the request fold up
# to 13 ps slower than the flow's final report.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_repair.tcl
export PARTITION_CLOCK_TOLERANCE = 2
export PARTITION_INSERTION_FILE ?= $(BUILD_DIR)/chambal_rsb/partition_insertion.tcl
export CTS_SETUP_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# Global route, with the repair in route_repair.tcl in place of the flow's
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_setup.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/corridor_open.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_repair.tcl
export ROUTE_SETUP_MARGIN = 20

# Fill and final report. The kit's rule deck has no density rule, so fill
# is filler and decap cells alone. The final report's own drop analysis is
# replaced by ir_drop.tcl, which feeds the grid at the bumps.
export USE_FILL = 0
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_checks.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Drop analysis: the activity of every net; each context bank's Liberty
# power at the workload's access rate (sign-off's power run gave 0.18 to
# 0.27 mW) and the stated 2.0 mW on top; and the power of each partition,
# which its view does not carry. The partition's figure is a bound: its
# cells at the same activity, its four SRAMs' Liberty power at the full
# clock rate and their stated power.
export IR_ACTIVITY = 0.2
export CONTEXT_LIBERTY_MW = 0.27
export CONTEXT_MACRO_MW = 2.0
export PARTITION_POWER_MW = 37.5

# GDS: the partitions' own GDS, and no layout for the context banks
export ADDITIONAL_GDS = $(BUILD_DIR)/ring_stop/flow/results/asap7/ring_stop/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeregfile.*
