# Top level layout settings

FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)
PROJECT_BUILD := $(realpath $(PROJECT_DIR)/build)

export DESIGN_NAME = tattler_cu
export DESIGN_NICKNAME = tattler_cu
export PLATFORM = asap7

# Design and constraints; the netlist comes from synthesis
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(PROJECT_DIR)/constraints/tattler_cu.sdc
export LEVEL_SDC_FILE = $(SDC_FILE)
export SCAN_EN_FREE = 1

# Partition views: the partition's own once written, else an abstract and a
# timing model of its placed database (level.mk passes the folder). A speed
# grade names its own partition level.
PARTITION_LEVEL ?= cu_simd
PARTITION_VIEWS ?= $(PROJECT_BUILD)/$(PARTITION_LEVEL)/views
PARTITION_LEF = $(firstword $(wildcard $(PARTITION_VIEWS)/$(PARTITION_LEVEL).lef) \
	$(PROJECT_BUILD)/tattler_cu/partition/cu_simd.lef)

# Corners and views
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	$(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(PARTITION_VIEWS)/$(PARTITION_LEVEL)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(wildcard $(PARTITION_VIEWS)/$(PARTITION_LEVEL)_fast.lib)

# Floorplan: partitions in a 2 x 2 arrangement around a north-south spine
export NORTH_SOUTH_CHANNEL = 10.8
export PARTITION_GAP = 2.16
export STAGING_CHANNEL = 16.2
export PORT_BAND = 10.8
export PIN_SLOT_SHARE = 0.8
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/tattler_cu/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap_gates.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tattler_cu/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/tattler_cu/regions.tcl
export REFCLK_REGION_LENGTH = 21.6
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/tattler_cu/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/tattler_cu/supply_pins.tcl
# The partitions meet the die's north and south edges, outside the rows
export DIE_EDGE_MACROS = cu_simd
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# The macro placer would block both channels between the partitions, where
# the refclk registers must go, so it gets no halo
export MACRO_PLACE_HALO = 0 0
export ROW_MIN_WIDTH = 14

# Routing layers: M8 and M9 carry power alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins: vertical layers on the north and south edges, horizontal ones on
# the west edge, each group in the region that pins.tcl gives it
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M3 M5 M7
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/tattler_cu/pins.tcl
# Every signal pin stays where release 1.2 placed it, which the chip's
# routing to the slot expects
export POST_IO_PLACEMENT_TCL = $(FLOW_DIR)/common/pin_places.tcl
export PIN_PLACES = $(FLOW_DIR)/tattler_cu/pin_places.tcl
export PIN_NEXT_TCL = $(FLOW_DIR)/tattler_cu/pin_report.tcl

# Placement, with the top's own scan chains stitched after a first pass
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/spares_and_chains.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/tattler_cu/scan_stitch.tcl
export SPARE_PLAN = $(FLOW_DIR)/tattler_cu/spares.tcl
export SPARE_MACRO_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/spare_gates.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/tattler_cu/port_buffers.tcl
export TNS_END_PERCENT = 100

# Clock tree on BUFx12f in LVT: the SRAMs are hung on an early branch and
# the SDC is read again once the tree is built. The skew bound is 0: a bound
# under the 60 ps that the tree builder keeps back for itself put it into a
# fully balanced mode, in which ordinary placement changes moved the
# partitions' branch and the whole tree with it (957 to 1,161 buffers for
# placements 14 um apart, run R25). The port registers stay near the mean
# arrival by PORT_CLOCK_ADVANCE and sign-off's window.
export PRE_CTS_TCL = $(FLOW_DIR)/tattler_cu/clock_prepare.tcl
# The storage gates from synthesis on a master strong enough to drive their
# eight registers, which takes the buffer behind each gate out of the tree
export CLOCK_GATE_SIZES = ICGx1_ASAP7_75t_R ICGx3_ASAP7_75t_L
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 0 $(CTS_SKEW_ARGS)
# The port input registers are asked 40 ps ahead of the mean arrival. Their
# data comes at the mean with a hold budget of 0, and at 20 ps the hold
# repair put about 1,400 buffers on the ld_data bits, which the bench
# drives in both power windows (0.5 mW, run R23). Sign-off keeps port
# registers within 5% of the period of the mean (62.5 ps, 55.5 ps at 900 MHz).
export PORT_CLOCK_ADVANCE = 40
export SRAM_CLOCK_LEAD = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/tattler_cu/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# Hold asked again on the extracted wires once routed, where the estimates
# had read port paths to the scan registers 10 to 17 ps clearer (run R23).
# The step reads the SDC again there, so that the port budgets count from
# the reference register of the routed tree. That register still moves with
# the repair's own buffers by a picosecond or two, so both tops ask 20 ps
# until a run shows sign-off's port hold within 2 ps of the flow's.
export ROUTED_HOLD_MARGIN = 20

# Final report: the power-only layers need a resistance for the drop
# analysis, and each corner reads the extracted parasitics
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/tattler_cu/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_report.tcl

# GDS: the partition's own layout once it is streamed. The SRAMs have no
# layout, and sign-off takes them as black boxes.
PARTITION_GDS = $(wildcard $(PROJECT_BUILD)/$(PARTITION_LEVEL)/final/$(PARTITION_LEVEL).gds)
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fakeram.*$(if $(PARTITION_GDS),,|cu_simd)

export SKIP_REPORT_METRICS = 1

# Settings that only the router takes
include $(PROJECT_DIR)/tools/tattler_cu_layout.mk
include $(PROJECT_DIR)/tools/routed_hold.mk
