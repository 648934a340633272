# Wake-latency ECO on the released top

# The changed RTL and bench are a patched copy of the released sources
tattler_cu_eco1_SOURCE = $(REAL_BUILD)/tattler_cu_eco1/source
tattler_cu_eco1_PATCHES = $(sort $(wildcard eco/*.patch))
tattler_cu_eco1_TOP = tattler_cu
tattler_cu_eco1_RTL = $(addprefix $(tattler_cu_eco1_SOURCE)/,$(tattler_cu_RTL))
tattler_cu_eco1_SDC = $(tattler_cu_SDC)
tattler_cu_eco1_MACROS = $(tattler_cu_MACROS)
tattler_cu_eco1_VT = $(tattler_cu_VT)
tattler_cu_eco1_EFFORT = $(tattler_cu_EFFORT)
tattler_cu_eco1_CLOCKS = $(tattler_cu_CLOCKS)
tattler_cu_eco1_EXTRA_LEFS = $(tattler_cu_EXTRA_LEFS)
tattler_cu_eco1_EXTRA_LIBS = $(tattler_cu_EXTRA_LIBS)
tattler_cu_eco1_BLACKBOXES = $(tattler_cu_BLACKBOXES)
tattler_cu_eco1_SYNTH_SCRIPT = $(tattler_cu_SYNTH_SCRIPT)
tattler_cu_eco1_ECO = 1
tattler_cu_eco1_FINAL_FILES = flow/tattler_cu_eco1/config.mk flow/tattler_cu/config.mk flow/common/final_report.tcl \
	flow/common/gds_pins.py flow/common/picture.tcl

$(eval $(call LEVEL_RULES,tattler_cu_eco1))

# Patch a copy of the released RTL and bench
.PHONY: tattler_cu_eco1-source
tattler_cu_eco1-source: $(tattler_cu_eco1_SOURCE)/applied

$(tattler_cu_eco1_DIR)/source.stamp: FORCE
	$(STAMP) $@ $(tattler_cu_eco1_PATCHES) $(tattler_cu_RTL) $(wildcard tb/*.sv tb/*/*.sv)

$(tattler_cu_eco1_SOURCE)/applied: $(tattler_cu_eco1_DIR)/source.stamp
	rm -rf $(tattler_cu_eco1_SOURCE) && mkdir -p $(tattler_cu_eco1_SOURCE)
	cp -r rtl tb $(tattler_cu_eco1_SOURCE)/
	$(foreach patch,$(tattler_cu_eco1_PATCHES),patch -d $(tattler_cu_eco1_SOURCE) -p1 --no-backup-if-mismatch < $(patch);)
	touch $@

$(tattler_cu_eco1_DIR)/synth.stamp: $(tattler_cu_eco1_SOURCE)/applied $(tattler_cu_EXTRA_LEFS) $(tattler_cu_EXTRA_LIBS)

# Compare the changed netlist with the released layout's and write the edits
.PHONY: tattler_cu_eco1-patch tattler_cu_eco1-eco
tattler_cu_eco1-patch: $(tattler_cu_eco1_DIR)/eco/edits.tcl

$(tattler_cu_eco1_DIR)/eco.stamp: FORCE
	$(STAMP) $@ scripts/eco_netlist.py flow/tattler_cu_eco1/eco.tcl flow/tattler_cu_eco1/config.mk

$(tattler_cu_eco1_DIR)/eco/edits.tcl: $(tattler_cu_eco1_DIR)/synth/tattler_cu_eco1.v $(tattler_cu_DIR)/final/tattler_cu.gds \
		$(tattler_cu_eco1_DIR)/eco.stamp
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_netlist.py --top tattler_cu --start $(tattler_cu_DIR)/final/tattler_cu.v \
		--new $(tattler_cu_eco1_DIR)/synth/tattler_cu_eco1.v $(foreach lib,$(call slow_libs,tattler_cu),--lib $(lib)) \
		--hold scan_en=0 --ignore-sink '^scan_out' --prefix eco1 --edits $@ --summary $(@D)/patch.json \
		| tee $(@D)/patch.log

# Edit, place and route the released database
tattler_cu_eco1-eco: $(tattler_cu_eco1_RESULTS)/5_route.odb

$(tattler_cu_eco1_RESULTS)/5_route.odb: $(tattler_cu_eco1_DIR)/eco/edits.tcl $(tattler_cu_RESULTS)/6_final.odb
	mkdir -p $(@D)
	$(call orfs,tattler_cu_eco1) run RUN_SCRIPT=$(CURDIR)/flow/tattler_cu_eco1/eco.tcl \
		ECO_START_DB=$(tattler_cu_RESULTS)/6_final.odb ECO_EDITS=$< ECO_DIR=$(tattler_cu_eco1_DIR)/eco \
		ECO_OUT_DB=$(@D)/5_route.tmp.odb RUN_LOG_NAME_STEM=eco > $(tattler_cu_eco1_DIR)/eco/eco.log 2>&1 \
		|| { tail -30 $(tattler_cu_eco1_DIR)/eco/eco.log; exit 1; }
	grep "^eco:" $(tattler_cu_eco1_DIR)/eco/eco.log
	cp $(tattler_cu_RESULTS)/6_final.sdc $(@D)/5_route.sdc
	mv $(@D)/5_route.tmp.odb $@

# Small picture of the changed area, with the new cells ringed
.PHONY: tattler_cu_eco1-picture
tattler_cu_eco1-picture: $(tattler_cu_eco1_DIR)/final/tattler_cu_eco1_change.png

$(tattler_cu_eco1_DIR)/final/tattler_cu_eco1_change.png: $(tattler_cu_eco1_DIR)/final/tattler_cu_eco1.gds scripts/unit_picture.py
	$(PYTHON) scripts/unit_picture.py $(tattler_cu_eco1_DIR)/final/tattler_cu_eco1.def $@ \
		$(foreach lef,$(call level_lefs,tattler_cu_eco1),--lef $(lef)) --window 105,135,155,200 --width 500 \
		--group 'new cells=^eco1_:#e01010' --group 'wake counters=^u_clock_control\.wake:#2060c0' \
		--group 'issue=^g_issue:#20a040' --group 'load return=^u_load\.:#e0a000' --ring 'new cells'
