# Compact top layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))../tattler_cu/config.mk

export DESIGN_NICKNAME = tattler_cu_compact

# Floorplan: the staging macros stacked in the middle of the spine, whose
# width the cells of the south end set (see the specification's floorplan
# section). The outline script refuses a die above the area target.
export SPINE_WIDTH ?= 62.64
export DIE_AREA_MAX = 62250
export STAGING_STACK_ROWS = 5.4
export STAGING_STACK_GAP = 2.16
export STAGING_STACK_SHIFT = 2.7
# The narrow strips of rows beside the stack are 10.9 um wide. The end caps
# are tap cells, so a piece that narrow keeps every cell within reach of a tap.
export ROW_MIN_WIDTH = 10
# The band of port registers under the stack, taller than the released top's
# 10.8 um: at that height the nets from the 1,079 south pins to their
# registers overflowed its horizontal tracks (run R27, first trial)
export PORT_BAND = 15.12
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/tattler_cu_compact/regions.tcl
export PORT_BAND_DENSITY = 50
export STAGING_PIN_KEEPOUT = 1.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tattler_cu_compact/global_place.tcl

# Pins: each edge keeps the released top's order, packed into the spine
export POST_IO_PLACEMENT_TCL = $(FLOW_DIR)/tattler_cu_compact/pin_places.tcl
export COMMON_PIN_PLACES = $(FLOW_DIR)/common/pin_places.tcl
export COMPACT_PINS_SCRIPT = $(PROJECT_DIR)/scripts/compact_pins.py
export RELEASED_PIN_PLACES = $(FLOW_DIR)/tattler_cu/pin_places.tcl
export RELEASED_SPINE = 94.176 182.736

# Spares on a lattice that keeps two columns in the spine
export SPARE_PLAN = $(FLOW_DIR)/tattler_cu_compact/spares.tcl

# Hold asked on the extracted wires after routing. The compact top's
# correlation table at 20 ps showed sign-off's port hold within 2 ps of the
# flow's (port inputs +0.8, scan inputs -0.1, srst_n +0.4 ps; port outputs
# 10.4 ps above the flow's, from the timer's reference arrival), so it asks
# 16 ps (run R27).
export ROUTED_HOLD_MARGIN = 16

# The port input registers asked 50 ps ahead of the mean arrival, not 40.
# Their registers stand closer to the south pins than in the released top,
# so at 40 ps the short wires took 1,983 hold buffer stages on ld_data,
# which the bench drives in both power windows (idle 2.660 mW against the
# 2.34 mW target). At 50 ps they take 971, and sign-off's window at the port
# registers is 62.5 ps (run R27).
export PORT_CLOCK_ADVANCE = 50
