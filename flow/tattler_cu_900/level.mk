# Top level build settings, 900 MHz grade

tattler_cu_900_TOP = tattler_cu
tattler_cu_900_RTL = $(addprefix $(grade_900_SOURCE)/,$(tattler_cu_RTL))
tattler_cu_900_SDC = $(tattler_cu_SDC)
tattler_cu_900_ENV = $(grade_900_ENV)
tattler_cu_900_MACROS = $(tattler_cu_MACROS)
tattler_cu_900_VT = $(tattler_cu_VT)
tattler_cu_900_EFFORT = $(tattler_cu_EFFORT)
tattler_cu_900_CLOCKS = $(tattler_cu_CLOCKS)
tattler_cu_900_SYNTH_SCRIPT = $(tattler_cu_SYNTH_SCRIPT)
tattler_cu_900_SPARE_ARGS = $(tattler_cu_SPARE_ARGS)
tattler_cu_900_SPARE_PLAN = flow/tattler_cu/spares.tcl

# The grade's partition from its routed views. While there are none, as in
# the landing checks, synthesis takes it as a box with the ports of its RTL
# and the abstract of its placed database.
tattler_cu_900_PARTITION_VIEWS = $(REAL_BUILD)/cu_simd_900/views
tattler_cu_900_PARTITION_ABSTRACT = $(REAL_BUILD)/tattler_cu_900/partition/cu_simd.lef
tattler_cu_900_EXTRA_LEFS = $(firstword $(wildcard $(tattler_cu_900_PARTITION_VIEWS)/cu_simd_900.lef) \
	$(tattler_cu_900_PARTITION_ABSTRACT))
tattler_cu_900_EXTRA_LIBS = $(wildcard $(tattler_cu_900_PARTITION_VIEWS)/cu_simd_900_slow.lib)
tattler_cu_900_BLACKBOXES = $(if $(tattler_cu_900_EXTRA_LIBS),,cu_simd)
tattler_cu_900_EARLY = $(REAL_BUILD)/tattler_cu_900/synth/tattler_cu_900.v

tattler_cu_900_FLOORPLAN_FILES = flow/tattler_cu_900/config.mk $(tattler_cu_FLOORPLAN_FILES)
tattler_cu_900_PLACE_FILES = flow/tattler_cu_900/config.mk flow/common/pin_places.tcl flow/tattler_cu/pin_places.tcl $(tattler_cu_PLACE_FILES)
tattler_cu_900_CTS_FILES = flow/tattler_cu_900/config.mk $(tattler_cu_CTS_FILES)
tattler_cu_900_ROUTE_FILES = flow/tattler_cu_900/config.mk $(tattler_cu_ROUTE_FILES)
tattler_cu_900_FINAL_FILES = flow/tattler_cu_900/config.mk $(tattler_cu_FINAL_FILES)

$(eval $(call LEVEL_RULES,tattler_cu_900))

$(tattler_cu_900_DIR)/synth.stamp: $(grade_900_SOURCE)/applied $(tattler_cu_900_EXTRA_LEFS) $(tattler_cu_900_EXTRA_LIBS)

# The layout waits for the partition's routed views
$(tattler_cu_900_DIR)/floorplan.stamp: $(cu_simd_900_DIR)/views/cu_simd_900.lef

# Abstract of the partition's placed database, written once
$(tattler_cu_900_PARTITION_ABSTRACT): $(if $(wildcard $(tattler_cu_900_PARTITION_ABSTRACT)),,$(cu_simd_900_RESULTS)/3_3_place_gp.odb)
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_DB=$(cu_simd_900_RESULTS)/3_3_place_gp.odb ABSTRACT_LEF=$@ \
		$(PNR_EXE) -exit flow/tattler_cu/abstract.tcl > $(@D)/abstract.log 2>&1 \
		|| { tail -20 $(@D)/abstract.log; exit 1; }

# Small picture of the grade's routed top
.PHONY: tattler_cu_900-picture
tattler_cu_900-picture: $(tattler_cu_900_DIR)/final/tattler_cu_900_small.png

$(tattler_cu_900_DIR)/final/tattler_cu_900_small.png: $(tattler_cu_900_DIR)/final/tattler_cu_900.gds flow/tattler_cu/picture.tcl
	LAYOUT_DEF=$(tattler_cu_900_DIR)/final/tattler_cu_900.def LAYOUT_PNG=$@ LAYOUT_LEFS="$(call level_lefs,tattler_cu_900)" \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/tattler_cu/picture.tcl > $(@:.png=.log) 2>&1 \
		|| { tail -20 $(@:.png=.log); exit 1; }
