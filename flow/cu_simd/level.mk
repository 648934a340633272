# SIMD partition build settings

cu_simd_RTL = rtl/common/sram_128x64.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/simd/*.sv))
cu_simd_SDC = constraints/cu_simd.sdc
cu_simd_MACROS = fakeram7_128x64
cu_simd_VT = RVT LVT SLVT
cu_simd_EFFORT = high
cu_simd_CLOCKS = sclk
cu_simd_SYNTH_SCRIPT = tools/cu_simd_synth.tcl

cu_simd_FLOORPLAN_FILES = flow/cu_simd/config.mk flow/cu_simd/outline.tcl flow/cu_simd/macros.tcl \
	flow/cu_simd/pdn.tcl flow/common/tapcell.tcl flow/common/scan_swap.tcl flow/common/scan_swap_gates.tcl $(cu_simd_SDC) $(PLATFORM_DIR)/MANIFEST

$(eval $(call LEVEL_RULES,cu_simd))

# Small picture of the routed partition, with the registers of each unit and
# the spare groups in colour
.PHONY: cu_simd-picture
cu_simd-picture: $(cu_simd_DIR)/final/cu_simd_small.png

$(cu_simd_DIR)/final/cu_simd_small.png: $(cu_simd_DIR)/final/cu_simd.gds scripts/unit_picture.py
	$(PYTHON) scripts/unit_picture.py $(cu_simd_DIR)/final/cu_simd.def $@ \
		$(foreach lef,$(call level_lefs,cu_simd),--lef $(lef)) \
		--group 'lanes=^g_lane:#d04020' --group 'collectors=^u_collector:#2060c0' \
		--group 'bank registers=^u_bank[0-3]\.:#20a040' --group 'load queue=^u_load_queue:#e0a000' \
		--group 'sequencer=^u_sequencer:#8040c0' --group 'writeback=^u_writeback:#00a0a0' \
		--group 'spares=^spare(tie)?_:#e01010' --ring spares

# Spare mix: the wide gates most used outside the lanes' datapath
cu_simd_SPARE_ARGS = --datapath '^g_lane' --wide 3
