# Compact top build settings

# The ECO'd top's patched RTL on the released partition, with the
# released top's constraints, synthesis and spare functions
tattler_cu_compact_TOP = tattler_cu
tattler_cu_compact_RTL = $(tattler_cu_eco1_RTL)
tattler_cu_compact_SDC = $(tattler_cu_SDC)
tattler_cu_compact_MACROS = $(tattler_cu_MACROS)
tattler_cu_compact_VT = $(tattler_cu_VT)
tattler_cu_compact_EFFORT = $(tattler_cu_EFFORT)
tattler_cu_compact_CLOCKS = $(tattler_cu_CLOCKS)
tattler_cu_compact_SYNTH_SCRIPT = $(tattler_cu_SYNTH_SCRIPT)
tattler_cu_compact_SPARE_ARGS = $(tattler_cu_SPARE_ARGS)
tattler_cu_compact_EXTRA_LEFS = $(tattler_cu_EXTRA_LEFS)
tattler_cu_compact_EXTRA_LIBS = $(tattler_cu_EXTRA_LIBS)
tattler_cu_compact_BLACKBOXES = $(tattler_cu_BLACKBOXES)
tattler_cu_compact_EARLY = $(REAL_BUILD)/tattler_cu_compact/synth/tattler_cu_compact.v

compact_files = flow/tattler_cu_compact/config.mk $(wildcard flow/tattler_cu_compact/*.tcl)
tattler_cu_compact_FLOORPLAN_FILES = $(compact_files) $(tattler_cu_FLOORPLAN_FILES)
tattler_cu_compact_PLACE_FILES = $(compact_files) scripts/compact_pins.py $(tattler_cu_PLACE_FILES)
tattler_cu_compact_CTS_FILES = $(compact_files) $(tattler_cu_CTS_FILES)
tattler_cu_compact_ROUTE_FILES = $(compact_files) $(tattler_cu_ROUTE_FILES)
tattler_cu_compact_FINAL_FILES = $(compact_files) $(tattler_cu_FINAL_FILES)

$(eval $(call LEVEL_RULES,tattler_cu_compact))

$(tattler_cu_compact_DIR)/synth.stamp: $(tattler_cu_eco1_SOURCE)/applied $(tattler_cu_EXTRA_LEFS) $(tattler_cu_EXTRA_LIBS)
$(tattler_cu_compact_DIR)/floorplan.stamp: $(tattler_cu_EXTRA_LEFS) $(tattler_cu_EXTRA_LIBS)

# Small picture of the routed compact top
.PHONY: tattler_cu_compact-picture
tattler_cu_compact-picture: $(tattler_cu_compact_DIR)/final/tattler_cu_compact_small.png

$(tattler_cu_compact_DIR)/final/tattler_cu_compact_small.png: $(tattler_cu_compact_DIR)/final/tattler_cu_compact.gds \
		flow/tattler_cu/picture.tcl
	LAYOUT_DEF=$(tattler_cu_compact_DIR)/final/tattler_cu_compact.def LAYOUT_PNG=$@ \
		LAYOUT_LEFS="$(call level_lefs,tattler_cu_compact)" QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/tattler_cu/picture.tcl > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }
