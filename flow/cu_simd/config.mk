# SIMD partition layout settings

FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
PROJECT_DIR := $(realpath $(FLOW_DIR)/..)

export DESIGN_NAME = cu_simd
export DESIGN_NICKNAME = cu_simd
export PLATFORM = asap7

# Design and constraints
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/cu_simd.sdc
export LEVEL_SDC_FILE = $(SDC_FILE)

# Leave scan_en free in every stage, so that hold repair also sees the
# shift paths that sign-off times in its own mode
export SCAN_EN_FREE = 1

# Corners and views
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan. The outline is frozen from the first full pass, which measured
# 5,238 um2 of cells, scan growth, macros and taps (51.9% of this core).
export UTILIZATION_TARGET = 0.52
export DIE_AREA = 0 0 94.176 116.64
export CORE_AREA = 2.16 2.16 92.016 114.48
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/cu_simd/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap_gates.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cu_simd/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/cu_simd/pdn.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.08
export ROW_MIN_WIDTH = 14

# Routing layers, with every pin on the east edge
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -exclude left:* -exclude top:* -exclude bottom:*
# Every signal pin then takes the place of release 1.2's layout, so that a
# new placement keeps the slot that the top and the 900 MHz grade are built
# for; the slot check (make slot-cu_simd) compares it with release 1.3
export POST_IO_PLACEMENT_TCL = $(FLOW_DIR)/common/pin_places.tcl
export PIN_PLACES = $(FLOW_DIR)/cu_simd/pin_places.tcl

# Placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/spares_and_chains.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export SPARE_PLAN = $(FLOW_DIR)/cu_simd/spares.tcl
export SPARE_MACRO_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/spare_gates.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/cu_simd/clock_entry.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/common/pre_place_repair.tcl
export TNS_END_PERCENT = 100

# Clock tree on BUFx12f in LVT, with the register file clocks advanced
# by MACRO_CLOCK_ADVANCE ps. CTS_SKEW_ARGS, from the tool settings, has the
# tree build that advance. Port budgets count from the tree's mean arrival,
# so the SDC is read again once the tree is built and timing is repaired
# after that.
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L $(CTS_SKEW_ARGS)
export MACRO_CLOCK_ADVANCE = 85
export PRE_CTS_TCL = $(FLOW_DIR)/cu_simd/pre_cts.tcl
# The entry gate and the storage gates from synthesis on LVT masters strong
# enough to drive their branches, which takes a buffer level out of every
# gated path (29 to 33 ps of insertion delay, 207 tree buffers, run R25)
export CLOCK_GATE_SIZES = ICGx1_ASAP7_75t_R ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx5_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
# Hold is repaired to 15 ps on estimated wires here and after global
# routing, and to ROUTED_HOLD_MARGIN on the extracted wires once routed: the
# estimates read the load-queue port paths about 10 ps clearer than sign-off
# does (run R23)
export HOLD_SLACK_MARGIN = 15
export ROUTED_HOLD_MARGIN = 16

# Routing and final reports
include $(PROJECT_DIR)/tools/routed_hold.mk
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_report.tcl

# Reports
export SKIP_REPORT_METRICS = 1
