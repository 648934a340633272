# Tattler-CU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_CORES ?= 4
# Sign-off's parallel jobs: they do not change a layout, so they may differ from the flow's threads
SIGNOFF_JOBS ?= $(NUM_CORES)
# SIGNOFF_RECORD=1 writes each level's main figures into runs/signoff.csv,
# after a change that moves them; commit the file with the change
SIGNOFF_RECORD ?=
# One whole sign-off runs at a time on the machine. Builds side by side can
# share a lock file here.
SIGNOFF_LOCK ?= $(REAL_BUILD)/signoff.lock
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

# Some tools refuse paths through symbolic links, so results are named by real path
BUILD := build
REAL_BUILD := $(shell mkdir -p $(BUILD) && realpath $(BUILD))
PLATFORM_DIR := $(REAL_BUILD)/platform/asap7
STAMP := $(PYTHON) flow/common/stamp.py

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

.PHONY: all platform synth floorplan place ci FORCE
all: place

# Platform copy without the withdrawn 256x64 memory
platform: $(PLATFORM_DIR)/MANIFEST

$(PLATFORM_DIR)/MANIFEST: flow/setup_platform.py FORCE
	$(PYTHON) flow/setup_platform.py $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)

# Cells kept out of the layout: congestion, and flops without a scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
SYNTH_DONT_USE = $(FLOW_DONT_USE) SDF*

# Libraries of a level at the slow corner, macros last
LIB_KINDS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
slow_libs = $(foreach vt,$($(1)_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(LIB_KINDS)))) \
	$(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $($(1)_EXTRA_LIBS)
level_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$($(1)_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
	$(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $($(1)_EXTRA_LEFS)

# The layout flow of level $(1)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$($(1)_DIR)/orfs FLOW_VARIANT=base \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) ASAP7_USE_VT="$($(1)_VT)" \
	SDC_FILE=$(abspath $($(1)_SDC)) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_TOOL_VARS) $($(1)_ENV)

# A picture of a routed level, from its DEF
define layout_picture
	LAYOUT_DEF=$(2) LAYOUT_PNG=$(3) LAYOUT_LEFS="$(call level_lefs,$(1))" QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/common/picture.tcl > $(3:.png=.log) 2>&1 || { tail -20 $(3:.png=.log); exit 1; }
endef

# Stages of one level. A stage reruns when the content of its inputs changes:
# each stamp holds their digests and is rewritten only when these differ.
# A level's level.mk sets NAME_RTL, NAME_SDC, NAME_MACROS, NAME_VT,
# NAME_EFFORT and NAME_CLOCKS, optionally NAME_BLACKBOXES, NAME_EXTRA_LIBS,
# NAME_EXTRA_LEFS, NAME_SYNTH_SCRIPT, NAME_DONT_USE_FILE, NAME_EARLY and
# NAME_ENV (variables that every tool reading the level's constraints gets,
# such as a speed grade's period), and then calls LEVEL_RULES with NAME.
define LEVEL_RULES
$(1)_DIR := $(REAL_BUILD)/$(1)
$(1)_RESULTS := $(REAL_BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_FLOORPLAN_FILES ?= flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) flow/common/tapcell.tcl \
	flow/common/scan_swap.tcl flow/common/scan_swap_gates.tcl $($(1)_SDC) $(PLATFORM_DIR)/MANIFEST
$(1)_PLACE_FILES ?= flow/$(1)/config.mk flow/common/scan_stitch.tcl flow/common/pre_place_repair.tcl \
	flow/common/spares.tcl flow/common/spares_and_chains.tcl flow/common/spare_gates.tcl \
	flow/common/pin_places.tcl $(wildcard flow/$(1)/clock_entry.tcl flow/$(1)/scan_stitch.tcl flow/$(1)/spares.tcl \
	flow/$(1)/spare_mix.tcl flow/$(1)/pin_places.tcl)
$(1)_CTS_FILES ?= flow/$(1)/config.mk tools/tools.mk flow/common/post_cts.tcl flow/common/clock_gate_sizes.tcl \
	$(wildcard flow/$(1)/pre_cts.tcl) $($(1)_SDC)
$(1)_ROUTE_FILES ?= flow/$(1)/config.mk $(wildcard flow/$(1)/*route*.tcl) tools/routed_hold.tcl tools/routed_hold.mk
$(1)_FINAL_FILES ?= flow/$(1)/config.mk flow/common/final_report.tcl flow/common/gds_pins.py flow/common/picture.tcl
$(1)_VIEW_FILES ?= flow/common/views.tcl tools/tools.mk $($(1)_SDC) $(PLATFORM_DIR)/MANIFEST
$(1)_CHECK_FILES ?= flow/common/check_layout.tcl $($(1)_SDC)
$(1)_SETTINGS = --setting "VT=$($(1)_VT)" --setting "DONT_USE=$(FLOW_DONT_USE)" $(if $($(1)_ENV),--setting "ENV=$($(1)_ENV)")

.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place $(1)-checks $(1)-equivalence $(1)-ci \
	$(1)-cts $(1)-global-route $(1)-route $(1)-final $(1)-views

# Synthesis
$(1)-synth: $$($(1)_DIR)/synth/$(1).v

$$($(1)_DIR)/synth.stamp: $(PLATFORM_DIR)/MANIFEST FORCE
	$(STAMP) $$@ $$($(1)_RTL) $$($(1)_SDC) $(SYNTHESIS_INPUTS) $$(call synthesis_script,$(1)) $(PLATFORM_DIR)/MANIFEST \
		$$($(1)_EXTRA_LIBS) $$($(1)_EXTRA_LEFS) $$($(1)_DONT_USE_FILE) $$($(1)_SETTINGS) --setting "EFFORT=$$($(1)_EFFORT)" \
		--setting "TOOLS=$$(TOOL_VERSIONS)"

# A level's own don't-use list, a file of masters, is added for its synthesis alone
ifneq ($$($(1)_DONT_USE_FILE),)
$$($(1)_DIR)/synth/$(1).v: private SYNTH_DONT_USE += $$(strip $$(file <$$($(1)_DONT_USE_FILE)))
endif

$$($(1)_DIR)/synth/$(1).v: $$($(1)_DIR)/synth.stamp
	$$(call run_synthesis,$(1),$$($(1)_DIR)/synth)

# A level built by an ECO takes its routed database from its own stage
ifeq ($$($(1)_ECO),)

# Floorplan: outline, macros, taps, power grid and scan flops
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb

$$($(1)_DIR)/floorplan.stamp: $$($(1)_DIR)/synth/$(1).v FORCE
	$(STAMP) $$@ $$($(1)_FLOORPLAN_FILES) $$($(1)_DIR)/synth/$(1).v $$($(1)_SETTINGS)

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_DIR)/floorplan.stamp
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_DIR)/synth/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call orfs,$(1)) do-1_synth do-floorplan

# Global placement, with the scan chains stitched after a first pass
$(1)-global-place: $$($(1)_RESULTS)/3_3_place_gp.odb

$$($(1)_DIR)/place.stamp: FORCE
	$(STAMP) $$@ $$($(1)_PLACE_FILES)

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_DIR)/place.stamp
	$$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Placement with repair
$(1)-place: $$($(1)_DIR)/place/$(1).def

$$($(1)_DIR)/place/$(1).def: $$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_DIR)/check.stamp
	$$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
		do-3_6_place_repair_timing
	cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$($(1)_RESULTS)/3_place.odb
	$$(call run_layout_checks,$(1),3_6_place_repair_timing,$$($(1)_DIR)/place)

# Clock tree, with timing repaired against the tree's arrivals
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb

$$($(1)_DIR)/cts.stamp: FORCE
	$(STAMP) $$@ $$($(1)_CTS_FILES)

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_DIR)/place/$(1).def $$($(1)_DIR)/cts.stamp
	$$(call orfs,$(1)) do-4_1_cts do-4_cts

# Global and detailed routing, then filler cells
$(1)-global-route: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb

$$($(1)_DIR)/route.stamp: FORCE
	$(STAMP) $$@ $$($(1)_ROUTE_FILES)

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_DIR)/route.stamp
	$$(call orfs,$(1)) do-5_1_grt

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

endif

# Final database, parasitics, DEF, netlist, GDS and a picture
$(1)-final: $$($(1)_DIR)/final/$(1).gds

$$($(1)_DIR)/final.stamp: FORCE
	$(STAMP) $$@ $$($(1)_FINAL_FILES)

$$($(1)_DIR)/final/$(1).gds: $$($(1)_RESULTS)/5_route.odb $$($(1)_DIR)/final.stamp
	$$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $$($(1)_DIR)/final
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.v $$($(1)_RESULTS)/6_final.spef $$($(1)_DIR)/final/
	cd $$($(1)_DIR)/final && mv 6_final.def $(1).def && mv 6_final.v $(1).v && mv 6_final.spef $(1).spef
	$(PYTHON) flow/common/gds_pins.py $$($(1)_RESULTS)/6_final.gds $$(@:.gds=.tmp.gds)
	$$(call layout_picture,$(1),$$($(1)_DIR)/final/$(1).def,$$($(1)_DIR)/final/$(1).png)
	mv $$(@:.gds=.tmp.gds) $$@

# Views for the level above: an abstract, and timing at each corner in a
# session of its own
$(1)-views: $$($(1)_DIR)/views/$(1).lef

$$($(1)_DIR)/views.stamp: FORCE
	$(STAMP) $$@ $$($(1)_VIEW_FILES)

$$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/final/$(1).gds $$($(1)_DIR)/views.stamp
	rm -rf $$($(1)_DIR)/views && mkdir -p $$($(1)_DIR)/views
	grep -v "^ *set_driving_cell" $$($(1)_SDC) > $$($(1)_DIR)/views/$(1).sdc
	$$(foreach corner,slow typical fast,$$(call write_views,$(1),$$(corner)))
	ls $$($(1)_DIR)/views

# Whole sign-off, one at a time on this machine
.PHONY: signoff-$(1)
signoff-$(1): $$($(1)_DIR)/signoff.done

$$($(1)_DIR)/signoff.stamp: $$($(1)_DIR)/final/$(1).gds FORCE
	$(STAMP) $$@ signoff/$(1).toml signoff/$(1).limits.toml $(wildcard signoff/pending designs/$(1).json) \
		$$($(1)_DIR)/final/$(1).gds $$($(1)_DIR)/final/$(1).def $$($(1)_DIR)/synth/$(1).v \
		$$($(1)_RTL) $$($(1)_SDC) $(wildcard tb/*.sv tb/*/*.sv model/*.py)

# The report stays in build/signoff/NAME whatever the verdict
$$($(1)_DIR)/signoff.done: $$($(1)_DIR)/signoff.stamp
	$(PYTHON) flow/common/signoff_lock.py $(SIGNOFF_LOCK) -- \
		signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) --out $(REAL_BUILD)/signoff/$(1) \
		2>&1 | tee $$($(1)_DIR)/signoff.log
	touch $$@

# Spares of the final layout against the globally placed level that they
# were put into (the ECO level's come from the top)
$(1)_SPARES_FROM ?= $(1)
.PHONY: spares-final-$(1)
spares-final-$(1): $$($(1)_DIR)/final/$(1).gds $$($$($(1)_SPARES_FROM)_DIR)/gp_checks/passed
	$(PYTHON) scripts/check_spares_final.py --placed $$($$($(1)_SPARES_FROM)_DIR)/gp_checks/$$($(1)_SPARES_FROM).def \
		--final $$($(1)_DIR)/final/$(1).def

# Spare cells of the final layout with their dont_touch flags, for the
# floorplan rules on the final DEF (own checks)
.PHONY: spare-listing-final-$(1)
spare-listing-final-$(1): $$($(1)_DIR)/final_spares/spares.tsv

$$($(1)_DIR)/final_spares.stamp: $$($(1)_DIR)/final/$(1).gds FORCE
	$(STAMP) $$@ $$($(1)_RESULTS)/6_final.odb flow/common/spare_listing.tcl

$$($(1)_DIR)/final_spares/spares.tsv: $$($(1)_DIR)/final_spares.stamp
	mkdir -p $$(@D)
	SPARES_DB=$$($(1)_RESULTS)/6_final.odb SPARES_OUT=$$@ $(PNR_EXE) -exit -no_splash -threads 1 \
		flow/common/spare_listing.tcl > $$(@D)/spares.log 2>&1 || { tail -5 $$(@D)/spares.log; exit 1; }
	grep "^spare listing:" $$(@D)/spares.log

# Worst paths by class at a stage of the flow (STAGE is 3_place or 4_cts)
STAGE ?= 4_cts
.PHONY: stage-paths-$(1)
stage-paths-$(1):
	mkdir -p $$($(1)_DIR)/stage_paths
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/stage_paths.tcl STAGE_PATHS_DB=$$($(1)_RESULTS)/$$(STAGE).odb \
		STAGE_PATHS_CLOCKED=$$(if $$(filter 3_%,$$(STAGE)),0,1) STAGE_PATHS_DIR=$$($(1)_DIR)/stage_paths/$$(STAGE) \
		RUN_LOG_NAME_STEM=stage_paths_$$(STAGE) > $$($(1)_DIR)/stage_paths/$$(STAGE).log 2>&1 \
		|| { tail -20 $$($(1)_DIR)/stage_paths/$$(STAGE).log; exit 1; }
	grep "^stage paths:" $$($(1)_DIR)/stage_paths/$$(STAGE).log

# The slot of a routed level (die, ports, pin shapes, pin order) against
# release 1.3's, from the references in flow/slot that scripts/slot.py wrote
.PHONY: slot-$(1)
slot-$(1): $$($(1)_DIR)/final/$(1).gds
	$(PYTHON) scripts/slot.py check $$($(1)_DIR)/final/$(1).def flow/slot/$(or $($(1)_SLOT),$(1)).json

# Every shape of the floorplan inside the die: rows, taps, the power grid
# and the pins, before any cell is placed
.PHONY: die-shapes-floorplan-$(1)
die-shapes-floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
	mkdir -p $$($(1)_DIR)/floorplan_shapes
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/write_def.tcl DEF_DB=$$< \
		DEF_OUT=$$($(1)_DIR)/floorplan_shapes/$(1).def RUN_LOG_NAME_STEM=floorplan_def \
		> $$($(1)_DIR)/floorplan_shapes/def.log 2>&1 || { tail -20 $$($(1)_DIR)/floorplan_shapes/def.log; exit 1; }
	$(PYTHON) scripts/check_die_shapes.py --def $$($(1)_DIR)/floorplan_shapes/$(1).def \
		$$(foreach lef,$$(call level_lefs,$(1)),--lef $$(lef))

# Every shape of the final layout and of the level's abstract inside the die
.PHONY: die-shapes-$(1)
die-shapes-$(1): $$($(1)_DIR)/views/$(1).lef
	$(PYTHON) scripts/check_die_shapes.py --def $$($(1)_DIR)/final/$(1).def \
		$$(foreach lef,$$(call level_lefs,$(1)),--lef $$(lef)) --gds $$($(1)_DIR)/final/$(1).gds \
		--abstract $$< --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyp

# Spare mix from the synthesized netlist's control logic, written into the
# level's flow folder and committed
.PHONY: spare-plan-$(1)
spare-plan-$(1): $$($(1)_DIR)/synth/$(1).v
	$(PYTHON) scripts/spare_plan.py --top $(or $($(1)_TOP),$(1)) --netlist $$< \
		$$(foreach lib,$$(call slow_libs,$(1)),--lib $$(lib)) \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $$($(1)_SPARE_ARGS) --out flow/$(1)/spare_mix.tcl

# Checks of the global placement, and the proof of its netlist
$(1)-checks: $$($(1)_DIR)/gp_checks/passed

$$($(1)_DIR)/check.stamp: FORCE
	$(STAMP) $$@ $$($(1)_CHECK_FILES)

$$($(1)_DIR)/gp_checks/passed: $$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_DIR)/check.stamp
	$$(call run_layout_checks,$(1),3_3_place_gp,$$($(1)_DIR)/gp_checks)
	touch $$@

$(1)-equivalence: $$($(1)_DIR)/equivalence/passed

$$($(1)_DIR)/equivalence.stamp: FORCE
	$(STAMP) $$@ $(EQUIVALENCE_INPUTS)

$$($(1)_DIR)/equivalence/passed: $$($(1)_DIR)/gp_checks/passed $$($(1)_DIR)/equivalence.stamp
	$$(call run_equivalence,$(1),$$($(1)_DIR)/gp_checks/$(1).eq.v,$$($(1)_DIR)/equivalence)
	touch $$@

$(1)-ci: $(1)-checks $(1)-equivalence

# Sign-off's early checks, and the floorplan and scan rules, on the
# globally placed design
$(1)_EARLY ?= $$($(1)_DIR)/gp_checks/$(1).def
.PHONY: early-$(1) floorplan-rules-$(1)
early-$(1): $$($(1)_EARLY)
	signoff run signoff/$(1).toml --early $$($(1)_EARLY) -j $(NUM_CORES) --out $(REAL_BUILD)/ci/early-$(1)

floorplan-rules-$(1): $$($(1)_DIR)/gp_rules/spares.tsv
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$($(1)_DIR)/gp_rules/$(1).def \
		--config flow/$(1)/config.mk --platform $(PLATFORM_DIR) $$(foreach lef,$$(call level_lefs,$(1)),--lef $$(lef)) \
		--spare-plan $$(or $$($(1)_SPARE_PLAN),flow/$(1)/spares.tcl) --spares $$($(1)_DIR)/gp_rules/spares.tsv

# The globally placed level's DEF and spare listing, which the floorplan
# rules judge without the layout checks: a top placed on the partition's
# placement model, as in the landing checks, has no timing through the
# partitions' scan outputs, which its layout checks would report
$$($(1)_DIR)/gp_rules.stamp: $$($(1)_RESULTS)/3_3_place_gp.odb FORCE
	$(STAMP) $$@ $$($(1)_RESULTS)/3_3_place_gp.odb flow/common/spare_listing.tcl

$$($(1)_DIR)/gp_rules/spares.tsv: $$($(1)_DIR)/gp_rules.stamp
	mkdir -p $$(@D)
	SPARES_DB=$$($(1)_RESULTS)/3_3_place_gp.odb SPARES_OUT=$$@ SPARES_DEF=$$(@D)/$(1).def \
		$(PNR_EXE) -exit -no_splash -threads 1 flow/common/spare_listing.tcl > $$(@D)/spares.log 2>&1 \
		|| { tail -5 $$(@D)/spares.log; exit 1; }
	grep "^spare listing:" $$(@D)/spares.log

LEVELS += $(1)
endef

include flow/cu_simd/level.mk
-include flow/tattler_cu/level.mk
-include flow/tattler_cu_eco1/level.mk
-include flow/cu_simd_900/level.mk
-include flow/tattler_cu_900/level.mk
-include flow/tattler_cu_compact/level.mk
include flow/common/correlation.mk
include flow/common/tree_picture.mk
include flow/common/layout_maps.mk
include formal/domain_gate.mk

synth: cu_simd-synth
floorplan: cu_simd-floorplan
place: cu_simd-place
ci: cu_simd-ci

# Landing checks
.PHONY: check-floorplan test
check-floorplan: $(addprefix floorplan-rules-,$(LEVELS))

test:
	$(PYTHON) scripts/run_checks.py --cores $(NUM_CORES)

# Proof that an aged load row waits at most one more cycle
.PHONY: load-wait-proof
PROOF_DIR ?= $(REAL_BUILD)/proofs

load-wait-proof:
	$(call run_proof,tools/load_wait.sby,$(PROOF_DIR)/load_wait)

# Placed cells of each routed level, the top's counted with its partitions
CELL_COUNT_DIR ?= $(REAL_BUILD)/cell-counts

define count_cells
	COUNT_LEVEL=$(1) COUNT_DB=$($(1)_RESULTS)/6_final.odb COUNT_OUT=$(CELL_COUNT_DIR)/$(1).txt \
	COUNT_PARTITIONS="$(2)" $(PNR_EXE) -exit -no_splash -threads 1 flow/common/count_cells.tcl \
		> $(CELL_COUNT_DIR)/$(1).log 2>&1 || { tail -5 $(CELL_COUNT_DIR)/$(1).log; exit 1; }
	grep "^cells:" $(CELL_COUNT_DIR)/$(1).log
endef

.PHONY: cell-counts
cell-counts:
	rm -rf $(CELL_COUNT_DIR) && mkdir -p $(CELL_COUNT_DIR)
	$(call count_cells,cu_simd,)
	$(call count_cells,tattler_cu,cu_simd $(CELL_COUNT_DIR)/cu_simd.txt)

# Own checks of the targets that sign-off does not measure
.PHONY: own-checks signoff views
own-checks: $(cu_simd_DIR)/final_spares/spares.tsv $(tattler_cu_DIR)/final_spares/spares.tsv
	$(PYTHON) scripts/own/run_all.py

# The same checks on the ECO'd top, with its changed RTL and bench
.PHONY: own-checks-tattler_cu_eco1
own-checks-tattler_cu_eco1: $(cu_simd_DIR)/final_spares/spares.tsv $(tattler_cu_eco1_DIR)/final_spares/spares.tsv \
		$(tattler_cu_eco1_DIR)/eco/used_spares.txt
	$(PYTHON) scripts/own/run_all.py --design designs/tattler_cu_eco1.json \
		--top-netlist $(tattler_cu_eco1_DIR)/final/tattler_cu_eco1.v --top-def $(tattler_cu_eco1_DIR)/final/tattler_cu_eco1.def \
		--top-spares $(tattler_cu_eco1_DIR)/final_spares/spares.tsv --top-used-spares $(tattler_cu_eco1_DIR)/eco/used_spares.txt \
		--top-report $(REAL_BUILD)/signoff/tattler_cu_eco1/report.json \
		--flat-netlists $(REAL_BUILD)/signoff/cu_simd/layout/final.v $(REAL_BUILD)/signoff/tattler_cu_eco1/layout/final.v \
		--top-spef '$(REAL_BUILD)/signoff/tattler_cu_eco1/parasitics/{corner}.spef' \
		--work-dir $(REAL_BUILD)/own/tattler_cu_eco1 --log-dir $(REAL_BUILD)/own/tattler_cu_eco1/logs

# The same checks on the compact top, with the ECO'd RTL and bench and the
# compact top's die area target
.PHONY: own-checks-tattler_cu_compact
own-checks-tattler_cu_compact: $(cu_simd_DIR)/final_spares/spares.tsv $(tattler_cu_compact_DIR)/final_spares/spares.tsv
	$(PYTHON) scripts/own/run_all.py --design designs/tattler_cu_eco1.json \
		--top-netlist $(tattler_cu_compact_DIR)/final/tattler_cu_compact.v \
		--top-def $(tattler_cu_compact_DIR)/final/tattler_cu_compact.def \
		--top-spare-plan flow/tattler_cu_compact/spares.tcl --top-spares $(tattler_cu_compact_DIR)/final_spares/spares.tsv \
		--top-report $(REAL_BUILD)/signoff/tattler_cu_compact/report.json \
		--flat-netlists $(REAL_BUILD)/signoff/cu_simd/layout/final.v $(REAL_BUILD)/signoff/tattler_cu_compact/layout/final.v \
		--top-spef '$(REAL_BUILD)/signoff/tattler_cu_compact/parasitics/{corner}.spef' \
		--levels cu_simd tattler_cu_compact --configs flow/cu_simd/config.mk flow/tattler_cu_compact/config.mk \
		--work-dir $(REAL_BUILD)/own/tattler_cu_compact --log-dir $(REAL_BUILD)/own/tattler_cu_compact/logs

# The same checks on the 900 MHz grade, at its period
.PHONY: own-checks-grade_900
own-checks-grade_900: $(cu_simd_900_DIR)/final_spares/spares.tsv $(tattler_cu_900_DIR)/final_spares/spares.tsv
	$(grade_900_ENV) $(PYTHON) scripts/own/run_all.py --design designs/tattler_cu_900.json --period-ns 1.110 \
		--partition-spare-plan $(cu_simd_900_SPARE_PLAN) --top-spare-plan $(tattler_cu_900_SPARE_PLAN) \
		--partition-spares $(cu_simd_900_DIR)/final_spares/spares.tsv --top-spares $(tattler_cu_900_DIR)/final_spares/spares.tsv \
		--partition-netlist $(cu_simd_900_DIR)/final/cu_simd_900.v --top-netlist $(tattler_cu_900_DIR)/final/tattler_cu_900.v \
		--partition-def $(cu_simd_900_DIR)/final/cu_simd_900.def --top-def $(tattler_cu_900_DIR)/final/tattler_cu_900.def \
		--partition-report $(REAL_BUILD)/signoff/cu_simd_900/report.json \
		--top-report $(REAL_BUILD)/signoff/tattler_cu_900/report.json \
		--flat-netlists $(REAL_BUILD)/signoff/cu_simd_900/layout/final.v $(REAL_BUILD)/signoff/tattler_cu_900/layout/final.v \
		--partition-spef '$(REAL_BUILD)/signoff/cu_simd_900/parasitics/{corner}.spef' \
		--top-spef '$(REAL_BUILD)/signoff/tattler_cu_900/parasitics/{corner}.spef' \
		--levels cu_simd_900 tattler_cu_900 --configs flow/cu_simd_900/config.mk flow/tattler_cu_900/config.mk \
		--work-dir $(REAL_BUILD)/own/grade_900 --log-dir $(REAL_BUILD)/own/grade_900/logs

# The floorplan rules of the own checks, seen to fail on a copy of the final
# top's DEF with the south pin ld_valid moved from M3 to M4, a layer that the
# south edge does not allow
FLOORPLAN_BAD_DIR = $(REAL_BUILD)/own/floorplan_bad
.PHONY: floorplan-figures-bad
floorplan-figures-bad: $(tattler_cu_DIR)/final/tattler_cu.gds $(cu_simd_DIR)/final_spares/spares.tsv \
		$(tattler_cu_DIR)/final_spares/spares.tsv
	rm -rf $(FLOORPLAN_BAD_DIR) && mkdir -p $(FLOORPLAN_BAD_DIR)
	awk '/^ *- ld_valid \+ NET ld_valid / {pin = 1} pin && /\+ LAYER M3 / {sub(/LAYER M3/, "LAYER M4"); pin = 0} {print}' \
		$(tattler_cu_DIR)/final/tattler_cu.def > $(FLOORPLAN_BAD_DIR)/tattler_cu.def
	test "$$(cmp -l $(tattler_cu_DIR)/final/tattler_cu.def $(FLOORPLAN_BAD_DIR)/tattler_cu.def | wc -l)" = 1
	if $(PYTHON) scripts/own/floorplan_figures.py --top-def $(FLOORPLAN_BAD_DIR)/tattler_cu.def \
		> $(FLOORPLAN_BAD_DIR)/check.log 2>&1; then \
		echo "floorplan rules: passed a top with ld_valid on M4"; exit 1; fi
	grep "^floorplan_figures: FAIL" $(FLOORPLAN_BAD_DIR)/check.log | grep -o "tattler_cu FAIL pin_layers [^;]*"

# Sign-off of the 900 MHz grade, partition first, then its own checks
.PHONY: signoff-grade_900
signoff-grade_900:
	$(MAKE) signoff-cu_simd_900 cu_simd_900-views spares-final-cu_simd_900 die-shapes-cu_simd_900 slot-cu_simd_900
	$(MAKE) signoff-tattler_cu_900 spares-final-tattler_cu_900 die-shapes-tattler_cu_900 slot-tattler_cu_900
	$(MAKE) own-checks-grade_900

# Sign-off of every level, partition first, then the own checks, with the
# spares of each final layout checked against their placement, every shape
# checked inside the die and the slot checked against release 1.3; the 800 MHz grade with its ECO level, then
# the 900 MHz grade, then the compact top on the 800 MHz partition
signoff:
	$(MAKE) signoff-cu_simd cu_simd-views spares-final-cu_simd die-shapes-cu_simd slot-cu_simd
	$(MAKE) signoff-tattler_cu spares-final-tattler_cu die-shapes-tattler_cu slot-tattler_cu
	$(MAKE) own-checks floorplan-figures-bad
	$(MAKE) signoff-tattler_cu_eco1 spares-final-tattler_cu_eco1 die-shapes-tattler_cu_eco1 slot-tattler_cu_eco1
	$(MAKE) own-checks-tattler_cu_eco1
	$(MAKE) signoff-grade_900
	$(MAKE) signoff-tattler_cu_compact spares-final-tattler_cu_compact die-shapes-tattler_cu_compact
	$(MAKE) own-checks-tattler_cu_compact

# Hand-off views of each level under build/views, taken or written from
# the layout that sign-off passed
HANDOFF_SCRIPTS = flow/common/handoff.py flow/common/handoff_load.tcl flow/common/handoff_netlist.tcl \
	flow/common/handoff_sdc.tcl flow/common/handoff_timing.tcl
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_VIEWS = slow typical fast

# Libraries of level $(1) at corner $(2), the partition's view included
corner_view = $(if $(filter TT,$(1)),typical,$(if $(filter FF,$(1)),fast,slow))
corner_libs = $(subst _slow.lib,_$(call corner_view,$(2)).lib,$(subst _SS_,_$(2)_,$(call slow_libs,$(1))))

# Hand-off files of level $(1) loaded at the corners $(2)
handoff_env = $($(1)_ENV) HANDOFF_DESIGN=$(1) HANDOFF_TOP=$(or $($(1)_TOP),$(1)) HANDOFF_CORNERS="$(2)" HANDOFF_NETLIST=$(REAL_BUILD)/views/$(1)/$(1).v \
	HANDOFF_LEFS="$(call level_lefs,$(1))" \
	$(foreach corner,$(2),HANDOFF_LIBS_$(corner)="$(call corner_libs,$(1),$(corner))" \
		HANDOFF_SPEF_$(corner)=$(REAL_BUILD)/views/$(1)/$(1)_$(corner).spef)

# Write the SDC of level $(1) in mode $(2)
define handoff_sdc
	$(call handoff_env,$(1),$(HANDOFF_CORNERS)) HANDOFF_MODE=$(2) HANDOFF_SDC=$(abspath $($(1)_SDC)) \
	HANDOFF_OUT=$(REAL_BUILD)/views/$(1)/$(1)_$(2).sdc \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/common/handoff_sdc.tcl \
		> $($(1)_DIR)/handoff/sdc_$(2).log 2>&1 || { tail -20 $($(1)_DIR)/handoff/sdc_$(2).log; exit 1; }
	grep "^handoff:" $($(1)_DIR)/handoff/sdc_$(2).log

endef

# Time level $(1) in mode $(2) at corner $(3) from its hand-off files alone
define handoff_timing
	$(call handoff_env,$(1),$(3)) HANDOFF_MODE=$(2) HANDOFF_MODE_SDC=$(REAL_BUILD)/views/$(1)/$(1)_$(2).sdc \
	HANDOFF_OUT=$(REAL_BUILD)/views/$(1) \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/common/handoff_timing.tcl \
		> $($(1)_DIR)/handoff/timing_$(2)_$(3).log 2>&1 || { tail -20 $($(1)_DIR)/handoff/timing_$(2)_$(3).log; exit 1; }
	grep "^handoff: summary" $($(1)_DIR)/handoff/timing_$(2)_$(3).log

endef

define HANDOFF_RULES
$(1)_HANDOFF := $(REAL_BUILD)/views/$(1)
$(1)_SIGNED := $(REAL_BUILD)/signoff/$(1)
$(1)_HANDOFF_INPUTS = $$($(1)_SIGNED)/report.json $$($(1)_SIGNED)/ir/VDD.log \
	$$(foreach rail,VDD VSS,$$($(1)_SIGNED)/ir/$$(rail).voltage.csv) $$($(1)_SIGNED)/power/instances.tsv \
	$$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_SIGNED)/parasitics/$$(corner).spef) \
	$$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.def $$($(1)_DIR)/final/$(1).def $$($(1)_DIR)/final/$(1).gds
$(1)_HANDOFF_CHECK = $(PYTHON) flow/common/handoff.py check --level $(1) --root $(CURDIR) --build $(REAL_BUILD) \
	--report $$($(1)_SIGNED)/report.json --sdc $$($(1)_SDC) --database $$($(1)_RESULTS)/6_final.odb \
	--stage-def $$($(1)_RESULTS)/6_final.def $$(foreach file,$$($(1)_HANDOFF_INPUTS),--need $$(file))

# Check sign-off's verdict on every call, before anything is built
$$($(1)_DIR)/handoff.stamp: FORCE
	$$($(1)_HANDOFF_CHECK)
	$(STAMP) $$@ $$($(1)_SIGNED)/report.json signoff/$(1).toml $(HANDOFF_SCRIPTS)

# Check again, since the views' rule may have rebuilt the layout
$$($(1)_HANDOFF)/README.txt: $$($(1)_DIR)/handoff.stamp $$($(1)_DIR)/views/$(1).lef
	$$($(1)_HANDOFF_CHECK)
	rm -rf $$($(1)_HANDOFF) $$($(1)_DIR)/handoff
	mkdir -p $$($(1)_HANDOFF) $$($(1)_DIR)/handoff

# Copy the layout, the abstract, the Liberty views and sign-off's parasitics
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_HANDOFF)/$(1).odb
	cp $$($(1)_DIR)/final/$(1).def $$($(1)_DIR)/final/$(1).gds $$($(1)_DIR)/views/$(1).lef \
		$$(foreach view,$(HANDOFF_VIEWS),$$($(1)_DIR)/views/$(1)_$$(view).lib) $$($(1)_HANDOFF)/
	$$(foreach corner,$(HANDOFF_CORNERS),cp $$($(1)_SIGNED)/parasitics/$$(corner).spef $$($(1)_HANDOFF)/$(1)_$$(corner).spef;)

# Write both netlists from the routed database
	HANDOFF_DB=$$($(1)_RESULTS)/6_final.odb HANDOFF_NETLIST=$$($(1)_HANDOFF)/$(1).v \
	HANDOFF_PG_NETLIST=$$($(1)_HANDOFF)/$(1)_pg.v \
		$(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/common/handoff_netlist.tcl \
		> $$($(1)_DIR)/handoff/netlist.log 2>&1 || { tail -20 $$($(1)_DIR)/handoff/netlist.log; exit 1; }
	grep "^handoff:" $$($(1)_DIR)/handoff/netlist.log

# Write each mode's SDC, then time every mode and corner from the files
	$$(foreach mode,$(HANDOFF_MODES),$$(call handoff_sdc,$(1),$$(mode)))
	$$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_timing,$(1),$$(mode),$$(corner))))
	$(PYTHON) flow/common/handoff.py timing --level $(1) --report $$($(1)_SIGNED)/report.json \
		$$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),--log $$($(1)_DIR)/handoff/timing_$$(mode)_$$(corner).log)) \
		--out $$($(1)_HANDOFF)/$(1)_timing.txt

# Report sign-off's static IR drop, then list the files
	$(PYTHON) flow/common/handoff.py ir --level $(1) --report $$($(1)_SIGNED)/report.json --signoff $$($(1)_SIGNED) \
		$$(foreach lef,$$(call level_lefs,$(1)),--lef $$(lef)) --config signoff/$(1).toml --root $(CURDIR) \
		--out $$($(1)_HANDOFF)/$(1)_ir.txt
	$(PYTHON) flow/common/handoff.py readme --level $(1) --root $(CURDIR) --dir $$($(1)_HANDOFF) \
		--report $$($(1)_SIGNED)/report.json --signoff-log $$($(1)_DIR)/signoff.log \
		$$(foreach partition,$$(basename $$(notdir $$($(1)_EXTRA_LEFS))),--partition $$(partition))
endef

$(foreach level,$(LEVELS),$(eval $(call HANDOFF_RULES,$(level))))

HANDOFF_LEVELS = cu_simd tattler_cu tattler_cu_eco1 cu_simd_900 tattler_cu_900 tattler_cu_compact

views: $(foreach level,$(HANDOFF_LEVELS),$(REAL_BUILD)/views/$(level)/README.txt)
	ls -l $(addprefix $(REAL_BUILD)/views/,$(HANDOFF_LEVELS))

FORCE:
