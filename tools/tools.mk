# Tool commands

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQCHECK_EXE ?= eqcheck
SIM_EXE ?= poppy

# Simulations of the project's own checks
export SIM_EXE
export OWN_SIM = $(PYTHON) $(CURDIR)/tools/own_sim.py

# The layout flow runs on the place and route tool. Its tree builder makes
# the clock latency set on a pin (the macros' early branch) as skew.
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) CTS_SKEW_ARGS=-latency_as_skew

TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version 2>&1 | head -1); \
	$(shell $(PNR_EXE) -version 2>&1 | head -1); \
	$(shell $(EQCHECK_EXE) --version 2>&1 | head -1)

# Files that a stage's stamp holds beside the level's own
synthesis_script = $(or $($(1)_SYNTH_SCRIPT),tools/synth.tcl)
SYNTHESIS_INPUTS = tools/synth.tcl tools/tools.mk
EQUIVALENCE_INPUTS = tools/eqcheck/job.yaml.in tools/tools.mk

# Synthesize level $(1) into $(2)
define run_synthesis
	mkdir -p $(2)
	SYNTH_TOP=$(or $($(1)_TOP),$(1)) SYNTH_NAME=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_EFFORT=$($(1)_EFFORT) SYNTH_RTL="$($(1)_RTL)" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	SYNTH_LIBS="$(call slow_libs,$(1))" SYNTH_LEFS="$(call level_lefs,$(1))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$($(1)_SDC) SIGNOFF_MODE=func $($(1)_ENV) \
	TMPDIR=/tmp $(SYNTH_EXE) --run-record $(2)/run.json $(call synthesis_script,$(1)) > $(2)/synth.log 2>&1 \
		|| { tail -30 $(2)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(2)/synth.log | tee $(2)/summary.txt
endef

# Log lines that fail a constraint check: names that match nothing
CONSTRAINT_ERRORS = (not found|STA-03[0-9][0-9]|SDC-002)

# Check the placed design of level $(1) at stage $(2); the report goes to $(3)
define run_layout_checks
	mkdir -p $(3)
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/check_layout.tcl \
		CHECK_STAGE=$(2) CHECK_DIR=$(3) RUN_LOG_NAME_STEM=check_$(2) > $(3)/check.log 2>&1 \
		|| { tail -30 $(3)/check.log; exit 1; }
	! grep -E "$(CONSTRAINT_ERRORS)" $(3)/check.log || { echo "constraints name objects that do not exist"; exit 1; }
	grep -E "^check:" $(3)/check.log
	! grep -E "^check: .*FAIL" $(3)/check.log
endef

# Prove the netlist $(2) of level $(1) equal to the RTL, in folder $(3)
define run_equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(call slow_libs,$(1)),--lib $(lib)) \
		$(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) \
		--remove-port scan_out --findings $(3)/in/ref.findings -o $(3)/in/ref.v $($(1)_RTL) \
		> $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
	cp $(2) $(3)/in/net.v
	cp -r $($(1)_DIR)/synth/stages $(3)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(call yaml_list,$(call slow_libs,$(1)))|' \
		-e 's|@CLOCKS@|$(call yaml_list,$(or $($(1)_CLOCKS),sclk))|' \
		-e 's|@THREADS@|$(NUM_CORES)|' tools/eqcheck/job.yaml.in > $(3)/job.yaml
	$(if $(word 2,$($(1)_CLOCKS)),echo "control_rule: off" >> $(3)/job.yaml)
	status=0; cd $(3) && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
		grep -E "Verdict|PASS|FAIL" $(3)/eqcheck.log | tail -3; echo "eqcheck exit $$status"; exit $$status
endef

yaml_list = $(subst $(space),$(comma) ,$(strip $(1)))

# Run the proof job $(1) in folder $(2). Only a completed proof passes: a
# counterexample, an undecided engine or the job's time-out fails.
PROOF_EXE ?= sby

define run_proof
	mkdir -p $(dir $(2))
	$(PROOF_EXE) -f -d $(2) $(1) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	grep -E "summary: engine_|DONE \\(PASS" $(2).log
endef

.PHONY: tool-versions
tool-versions:
	@echo "$(TOOL_VERSIONS)"

# Write the views of level $(1) at corner $(2) (slow, typical or fast) in a session of its own
corner_tag = $(if $(filter typical,$(1)),TT,$(if $(filter fast,$(1)),FF,SS))
define write_views
	VIEW_CORNER=$(2) VIEW_DESIGN=$(1) VIEW_DIR=$($(1)_DIR)/views VIEW_DB=$($(1)_RESULTS)/6_final.odb \
	VIEW_SPEF=$($(1)_DIR)/final/$(1).spef VIEW_SDC=$($(1)_DIR)/views/$(1).sdc \
	VIEW_LIBS="$(subst _slow.lib,_$(2).lib,$(subst _SS_,_$(call corner_tag,$(2))_,$(call slow_libs,$(1))))" \
	VIEW_ABSTRACT=$(if $(filter slow,$(2)),1,0) TMPDIR=/tmp $($(1)_ENV) \
		$(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/common/views.tcl > $($(1)_DIR)/views/$(2).log 2>&1 \
		|| { tail -20 $($(1)_DIR)/views/$(2).log; exit 1; }
	grep -E "^views:" $($(1)_DIR)/views/$(2).log

endef
