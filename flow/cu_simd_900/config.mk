# SIMD partition layout settings, 900 MHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))../cu_simd/config.mk

export DESIGN_NICKNAME = cu_simd_900

# Every signal pin where the 800 MHz partition has it, in the four places
# that the grade takes
export POST_IO_PLACEMENT_TCL = $(FLOW_DIR)/common/pin_places.tcl
export PIN_PLACES = $(FLOW_DIR)/cu_simd/pin_places.tcl
