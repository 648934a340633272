# Wake-latency ECO on the released top

# The changed RTL and bench are a patched copy of the released sources
tattler_cu_eco1_SOURCE = $(REAL_BUILD)/tattler_cu_eco1/source
tattler_cu_eco1_PATCHES = $(sort $(wildcard eco/wake_latency_*.patch))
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
tattler_cu_eco1_SPARES_FROM = tattler_cu

# The change goes onto the top's spare cells and its wiring alone (metal), or
# into new cells in free sites as in release 1.1 (cell). In metal mode the
# patched copy is synthesized with the spare mix's functions only, and the
# changed top must keep ECO_SLACK_MARGIN (ps) of setup and hold slack.
ECO_MODE ?= metal
ECO_SLACK_MARGIN ?= 0
ifeq ($(filter metal cell,$(ECO_MODE)),)
$(error ECO_MODE is $(ECO_MODE), not metal or cell)
endif
tattler_cu_eco1_SPARE_MIX = flow/tattler_cu/spare_mix.tcl
tattler_cu_eco1_CELL_LIBS = $(foreach lib,$(call slow_libs,tattler_cu),$(if $(findstring /asap7sc7p5t_,$(lib)),$(lib)))
tattler_cu_eco1_DONT_USE_FILE = $(if $(filter metal,$(ECO_MODE)),$(REAL_BUILD)/tattler_cu_eco1/spare_dont_use.txt)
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

$(tattler_cu_eco1_DIR)/synth.stamp: $(tattler_cu_eco1_SOURCE)/applied $(tattler_cu_EXTRA_LEFS) $(tattler_cu_EXTRA_LIBS) \
	$(tattler_cu_eco1_DONT_USE_FILE)

# Every gate of a function outside the spare mix is kept out of synthesis
$(REAL_BUILD)/tattler_cu_eco1/spare_dont_use.txt: scripts/spare_dont_use.py $(tattler_cu_eco1_SPARE_MIX) \
		$(tattler_cu_eco1_CELL_LIBS)
	mkdir -p $(@D)
	$(PYTHON) scripts/spare_dont_use.py --mix $(tattler_cu_eco1_SPARE_MIX) \
		$(foreach lib,$(tattler_cu_eco1_CELL_LIBS),--lib $(lib)) --out $@.tmp \
		| tee $(@D)/spare_dont_use.log
	mv $@.tmp $@

# Compare the changed netlist with the released layout's and write the edits
.PHONY: tattler_cu_eco1-patch tattler_cu_eco1-eco
tattler_cu_eco1-patch: $(tattler_cu_eco1_DIR)/eco/edits.tcl

# The search reruns when the content of its inputs changes, so a top that is
# built again with the same result keeps the edits
tattler_cu_eco1_PATCH_INPUTS = scripts/eco_netlist.py $(tattler_cu_eco1_DIR)/synth/tattler_cu_eco1.v \
	$(tattler_cu_DIR)/final/tattler_cu.v $(tattler_cu_DIR)/final/tattler_cu.def $(call slow_libs,tattler_cu) \
	$(call level_lefs,tattler_cu)

$(tattler_cu_eco1_DIR)/patch.stamp: $(tattler_cu_eco1_DIR)/synth/tattler_cu_eco1.v $(tattler_cu_DIR)/final/tattler_cu.gds FORCE
	$(STAMP) $@ $(tattler_cu_eco1_PATCH_INPUTS) --setting "MODE=$(ECO_MODE)"

$(tattler_cu_eco1_DIR)/eco/edits.tcl: $(tattler_cu_eco1_DIR)/patch.stamp
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_netlist.py --mode $(ECO_MODE) --top tattler_cu --start $(tattler_cu_DIR)/final/tattler_cu.v \
		--new $(tattler_cu_eco1_DIR)/synth/tattler_cu_eco1.v $(foreach lib,$(call slow_libs,tattler_cu),--lib $(lib)) \
		$(if $(filter metal,$(ECO_MODE)),--def $(tattler_cu_DIR)/final/tattler_cu.def \
			$(foreach lef,$(call level_lefs,tattler_cu),--lef $(lef))) \
		--hold scan_en=0 --ignore-sink '^scan_out' --prefix eco1 --edits $@.tmp --summary $(@D)/patch.json \
		| tee $(@D)/patch.log
	mv $@.tmp $@

# Whole-top timing of database $(2) with parasitics $(3) in both modes, under
# the stage name $(1) (start, or a changed top that must keep the margin)
define eco_timing
$(call orfs,tattler_cu_eco1) run RUN_SCRIPT=$(CURDIR)/flow/tattler_cu_eco1/eco_timing.tcl \
	ECO_TIMING_STAGE=$(1) ECO_TIMING_DB=$(2) ECO_TIMING_SPEF=$(3) ECO_DIR=$(tattler_cu_eco1_DIR)/eco \
	ECO_SLACK_MARGIN=$(ECO_SLACK_MARGIN) RUN_LOG_NAME_STEM=eco_timing_$(1) > $(tattler_cu_eco1_DIR)/eco/timing_$(1).log 2>&1 \
	|| { grep -h "^eco:\|rror" $(tattler_cu_eco1_DIR)/eco/eco.log $(tattler_cu_eco1_DIR)/eco/timing_*.log; exit 1; }
endef

# Edit and route the released database, then time the whole top before and
# after the change (metal mode)
tattler_cu_eco1-eco: $(tattler_cu_eco1_RESULTS)/5_route.odb

$(tattler_cu_eco1_DIR)/eco.stamp: $(tattler_cu_eco1_DIR)/eco/edits.tcl $(tattler_cu_DIR)/final/tattler_cu.gds FORCE
	$(STAMP) $@ $(wildcard flow/tattler_cu_eco1/*.tcl) flow/tattler_cu_eco1/config.mk $< \
		$(tattler_cu_RESULTS)/6_final.odb $(tattler_cu_RESULTS)/6_final.sdc \
		--setting "MODE=$(ECO_MODE)" --setting "MARGIN=$(ECO_SLACK_MARGIN)"

$(tattler_cu_eco1_RESULTS)/5_route.odb: $(tattler_cu_eco1_DIR)/eco.stamp
	mkdir -p $(@D)
	rm -f $(tattler_cu_eco1_DIR)/eco/timing_*.log
	$(call orfs,tattler_cu_eco1) run RUN_SCRIPT=$(CURDIR)/flow/tattler_cu_eco1/eco.tcl ECO_MODE=$(ECO_MODE) \
		ECO_START_DB=$(tattler_cu_RESULTS)/6_final.odb ECO_EDITS=$(tattler_cu_eco1_DIR)/eco/edits.tcl \
		ECO_DIR=$(tattler_cu_eco1_DIR)/eco ECO_OUT_DB=$(@D)/5_route.tmp.odb RUN_LOG_NAME_STEM=eco > $(tattler_cu_eco1_DIR)/eco/eco.log 2>&1 \
		|| { tail -30 $(tattler_cu_eco1_DIR)/eco/eco.log; exit 1; }
	$(if $(filter metal,$(ECO_MODE)),$(call eco_timing,start,$(tattler_cu_RESULTS)/6_final.odb,$(tattler_cu_eco1_DIR)/eco/start.spef))
	$(if $(filter metal,$(ECO_MODE)),$(call eco_timing,eco,$(@D)/5_route.tmp.odb,$(tattler_cu_eco1_DIR)/eco/eco.spef))
	grep -h "^eco:" $(tattler_cu_eco1_DIR)/eco/eco.log \
		$(if $(filter metal,$(ECO_MODE)),$(tattler_cu_eco1_DIR)/eco/timing_start.log $(tattler_cu_eco1_DIR)/eco/timing_eco.log)
	cp $(tattler_cu_RESULTS)/6_final.sdc $(@D)/5_route.sdc
	mv $(@D)/5_route.tmp.odb $@

# The timing stop, seen to fire: the routed top timed again against a margin
# (ps) that no path of it keeps
ECO_STOP_MARGIN ?= 1000
.PHONY: tattler_cu_eco1-timing-stop
tattler_cu_eco1-timing-stop: $(tattler_cu_eco1_RESULTS)/5_route.odb
	if $(call orfs,tattler_cu_eco1) run RUN_SCRIPT=$(CURDIR)/flow/tattler_cu_eco1/eco_timing.tcl \
		ECO_TIMING_STAGE=stop ECO_TIMING_DB=$< ECO_TIMING_SPEF=$(tattler_cu_eco1_DIR)/eco/eco.spef \
		ECO_DIR=$(tattler_cu_eco1_DIR)/eco ECO_SLACK_MARGIN=$(ECO_STOP_MARGIN) RUN_LOG_NAME_STEM=eco_timing_stop \
		> $(tattler_cu_eco1_DIR)/eco/timing_stop.log 2>&1; then \
		echo "eco: the stage did not stop at a margin of $(ECO_STOP_MARGIN) ps"; exit 1; fi
	grep "misses the margin of $(ECO_STOP_MARGIN) ps" $(tattler_cu_eco1_DIR)/eco/timing_stop.log

# The spare gates that the change puts to use, one a line, for the floorplan
# rules on the final layout (empty in cell mode)
$(tattler_cu_eco1_DIR)/eco/used_spares.txt: $(tattler_cu_eco1_DIR)/eco/edits.tcl
	sed -n 's/^set ::eco_spares \[list \(.*\)\]$$/\1/p' $< | tr -d '{}' | tr ' ' '\n' | sed '/^$$/d' > $@.tmp
	mv $@.tmp $@

# Small picture of the changed area, with the new cells or the used spares
# ringed
ECO_USED_SPARES = $(shell sed -n 's/^set ::eco_spares \[list \(.*\)\]$$/\1/p' $(tattler_cu_eco1_DIR)/eco/edits.tcl 2>/dev/null | tr -d '{}')
.PHONY: tattler_cu_eco1-picture
tattler_cu_eco1-picture: $(tattler_cu_eco1_DIR)/final/tattler_cu_eco1_change.png

$(tattler_cu_eco1_DIR)/final/tattler_cu_eco1_change.png: $(tattler_cu_eco1_DIR)/final/tattler_cu_eco1.gds scripts/unit_picture.py
	$(PYTHON) scripts/unit_picture.py $(tattler_cu_eco1_DIR)/final/tattler_cu_eco1.def $@ \
		$(foreach lef,$(call level_lefs,tattler_cu_eco1),--lef $(lef)) --window 105,135,155,200 --width 500 \
		$(if $(filter metal,$(ECO_MODE)),--group 'used spares=^($(subst $(space),|,$(ECO_USED_SPARES)))$$:#e01010' \
			--ring 'used spares',--group 'new cells=^eco1_:#e01010' --ring 'new cells') \
		--group 'wake counters=^u_clock_control\.wake:#2060c0' --group 'issue=^g_issue:#20a040' \
		--group 'load return=^u_load\.:#e0a000'
