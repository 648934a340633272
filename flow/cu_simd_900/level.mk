# SIMD partition build settings, 900 MHz grade

# Both levels of the grade build from one patched copy of the RTL and bench:
# ECO 1's wake decode first, then the grade's own patches
grade_900_SOURCE = $(REAL_BUILD)/grade_900/source
grade_900_PATCHES = $(sort $(wildcard eco/wake_latency_*.patch)) $(sort $(wildcard eco/grade_900_*.patch))
grade_900_ENV = SCLK_FUNC_PERIOD=1110

.PHONY: grade_900-source
grade_900-source: $(grade_900_SOURCE)/applied

$(REAL_BUILD)/grade_900/source.stamp: FORCE
	$(STAMP) $@ $(grade_900_PATCHES) $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*/*.sv))

$(grade_900_SOURCE)/applied: $(REAL_BUILD)/grade_900/source.stamp
	rm -rf $(grade_900_SOURCE) && mkdir -p $(grade_900_SOURCE)
	cp -r rtl tb $(grade_900_SOURCE)/
	$(foreach patch,$(grade_900_PATCHES),patch -d $(grade_900_SOURCE) -p1 --no-backup-if-mismatch < $(patch);)
	touch $@

cu_simd_900_TOP = cu_simd
cu_simd_900_RTL = $(addprefix $(grade_900_SOURCE)/,$(cu_simd_RTL))
cu_simd_900_SDC = $(cu_simd_SDC)
cu_simd_900_ENV = $(grade_900_ENV)
cu_simd_900_MACROS = $(cu_simd_MACROS)
cu_simd_900_VT = $(cu_simd_VT)
cu_simd_900_EFFORT = $(cu_simd_EFFORT)
cu_simd_900_CLOCKS = $(cu_simd_CLOCKS)
cu_simd_900_SYNTH_SCRIPT = $(cu_simd_SYNTH_SCRIPT)
cu_simd_900_SPARE_ARGS = $(cu_simd_SPARE_ARGS)
cu_simd_900_SPARE_PLAN = flow/cu_simd/spares.tcl
cu_simd_900_FLOORPLAN_FILES = flow/cu_simd_900/config.mk $(cu_simd_FLOORPLAN_FILES)
cu_simd_900_PLACE_FILES = flow/cu_simd_900/config.mk flow/common/pin_places.tcl flow/cu_simd/pin_places.tcl $(cu_simd_PLACE_FILES)
cu_simd_900_CTS_FILES = flow/cu_simd_900/config.mk $(cu_simd_CTS_FILES)
cu_simd_900_ROUTE_FILES = flow/cu_simd_900/config.mk $(cu_simd_ROUTE_FILES)
cu_simd_900_FINAL_FILES = flow/cu_simd_900/config.mk $(cu_simd_FINAL_FILES)

$(eval $(call LEVEL_RULES,cu_simd_900))

$(cu_simd_900_DIR)/synth.stamp: $(grade_900_SOURCE)/applied

# Small picture of the grade's routed partition, with the registers of each
# unit and the spare groups in colour
.PHONY: cu_simd_900-picture
cu_simd_900-picture: $(cu_simd_900_DIR)/final/cu_simd_900_small.png

$(cu_simd_900_DIR)/final/cu_simd_900_small.png: $(cu_simd_900_DIR)/final/cu_simd_900.gds scripts/unit_picture.py
	$(PYTHON) scripts/unit_picture.py $(cu_simd_900_DIR)/final/cu_simd_900.def $@ \
		$(foreach lef,$(call level_lefs,cu_simd_900),--lef $(lef)) \
		--group 'lanes=^g_lane:#d04020' --group 'collectors=^u_collector:#2060c0' \
		--group 'bank registers=^u_bank[0-3]\.:#20a040' --group 'load queue=^u_load_queue:#e0a000' \
		--group 'sequencer=^u_sequencer:#8040c0' --group 'writeback=^u_writeback:#00a0a0' \
		--group 'spares=^spare(tie)?_:#e01010' --ring spares
