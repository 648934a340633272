# Top level build settings

tattler_cu_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/simd/cu_simd.sv
tattler_cu_SDC = constraints/tattler_cu.sdc
tattler_cu_MACROS = fakeram7_128x64 fakeram7_64x256
tattler_cu_VT = RVT LVT SLVT
tattler_cu_EFFORT = high
tattler_cu_CLOCKS = sclk refclk

# Partition views: its own once written, else an abstract and a timing model
# of its placed database. Synthesis takes cu_simd from its Liberty view, or
# as a box with the ports of its RTL while there is none.
tattler_cu_PARTITION_VIEWS = $(REAL_BUILD)/cu_simd/views
tattler_cu_PARTITION_MODEL = $(REAL_BUILD)/tattler_cu/partition
tattler_cu_PARTITION_ABSTRACT = $(tattler_cu_PARTITION_MODEL)/cu_simd.lef
tattler_cu_VIEW_DIR = $(if $(wildcard $(tattler_cu_PARTITION_VIEWS)/cu_simd_slow.lib),$(tattler_cu_PARTITION_VIEWS),$(tattler_cu_PARTITION_MODEL))
tattler_cu_EXTRA_LEFS = $(firstword $(wildcard $(tattler_cu_PARTITION_VIEWS)/cu_simd.lef) $(tattler_cu_PARTITION_ABSTRACT))
tattler_cu_EXTRA_LIBS = $(wildcard $(tattler_cu_VIEW_DIR)/cu_simd_slow.lib)
export PARTITION_VIEWS = $(tattler_cu_VIEW_DIR)
tattler_cu_BLACKBOXES = $(if $(tattler_cu_EXTRA_LIBS),,cu_simd)
tattler_cu_SYNTH_SCRIPT = tools/tattler_cu_synth.tcl

# Landing checks judge the synthesized netlist, since they place only the partition
tattler_cu_EARLY = $(REAL_BUILD)/tattler_cu/synth/tattler_cu.v

tattler_cu_CTS_FILES = flow/tattler_cu/config.mk flow/tattler_cu/clock_prepare.tcl flow/tattler_cu/sram_clock.tcl \
	flow/common/clock_gate_sizes.tcl \
	flow/tattler_cu/post_cts.tcl flow/tattler_cu/hold_classes.tcl flow/common/post_cts.tcl $(tattler_cu_SDC)

tattler_cu_ROUTE_FILES = flow/tattler_cu/config.mk $(wildcard tools/tattler_cu_*) tools/routed_hold.tcl tools/routed_hold.mk

# The pin places replace the pin placer's result
tattler_cu_PLACE_FILES = flow/tattler_cu/config.mk flow/common/scan_stitch.tcl flow/common/pre_place_repair.tcl \
	flow/common/spares.tcl flow/common/spares_and_chains.tcl flow/common/spare_gates.tcl \
	flow/common/pin_places.tcl $(wildcard flow/tattler_cu/*.tcl)

# Spare mix: the wide gates most used in the top's logic, which is control
# logic almost throughout, and AND5, on the worst path of the wake decode
tattler_cu_SPARE_ARGS = --wide 5 --include AND5

$(eval $(call LEVEL_RULES,tattler_cu))

# Abstract of the partition
.PHONY: tattler_cu-abstract
tattler_cu-abstract: $(tattler_cu_PARTITION_ABSTRACT)

# Once written, the abstract no longer follows the partition's placement:
# that rule would run the partition's own flow from here, in its folder,
# beside its own runs. Remove the file to build it again.
$(tattler_cu_PARTITION_ABSTRACT): $(if $(wildcard $(tattler_cu_PARTITION_ABSTRACT)),,$(cu_simd_RESULTS)/3_3_place_gp.odb)
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_DB=$(cu_simd_RESULTS)/3_3_place_gp.odb ABSTRACT_LEF=$@ \
		$(PNR_EXE) -exit flow/tattler_cu/abstract.tcl > $(@D)/abstract.log 2>&1 \
		|| { tail -20 $(@D)/abstract.log; exit 1; }

$(tattler_cu_DIR)/synth.stamp $(tattler_cu_DIR)/floorplan.stamp: $(tattler_cu_EXTRA_LEFS) $(tattler_cu_EXTRA_LIBS)


# Small picture of the routed top
.PHONY: tattler_cu-picture
tattler_cu-picture: $(tattler_cu_DIR)/final/tattler_cu_small.png

$(tattler_cu_DIR)/final/tattler_cu_small.png: $(tattler_cu_DIR)/final/tattler_cu.gds flow/tattler_cu/picture.tcl
	LAYOUT_DEF=$(tattler_cu_DIR)/final/tattler_cu.def LAYOUT_PNG=$@ LAYOUT_LEFS="$(call level_lefs,tattler_cu)" \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/tattler_cu/picture.tcl > $(@:.png=.log) 2>&1 \
		|| { tail -20 $(@:.png=.log); exit 1; }

# Picture of the routed top's spare groups, with the issue logic and clock
# control that the extra groups stand over
.PHONY: tattler_cu-spares-picture
tattler_cu-spares-picture: $(tattler_cu_DIR)/final/tattler_cu_spares.png

$(tattler_cu_DIR)/final/tattler_cu_spares.png: $(tattler_cu_DIR)/final/tattler_cu.gds scripts/unit_picture.py
	$(PYTHON) scripts/unit_picture.py $(tattler_cu_DIR)/final/tattler_cu.def $@ \
		$(foreach lef,$(call level_lefs,tattler_cu),--lef $(lef)) --width 700 \
		--group 'spares=^spare(tie)?_:#e01010' --group 'issue=^g_issue:#20a040' \
		--group 'clock control=^u_clock_control\.:#e0a000' --ring spares
