# Class tables and their correlation with sign-off

# Tables of level LEVEL at STAGE (4_cts or 6_final) go to
# CLASS_TABLES_DIR/LEVEL/STAGE. They time the stage's database in the level's
# results folder, or in CLASS_TABLES_RESULTS where that is set. Post-tree
# tables time estimated wires. Final tables read the flow's own extraction,
# or sign-off's parasitics/SS.spef and FF.spef with CLASS_TABLES_PARASITICS=signoff.
CLASS_TABLES_DIR ?= $(REAL_BUILD)/class_tables
CLASS_TABLES_RESULTS ?=
CLASS_TABLES_PARASITICS ?= flow
# The correlation table adds a column of final tables on sign-off's
# parasitics where CORRELATION_SAME_PARASITICS names their CLASS_TABLES_DIR
CORRELATION_SAME_PARASITICS ?=
CORRELATION_GAP ?= 3

class_tables_out = $(CLASS_TABLES_DIR)/$(1)/$(STAGE)
class_tables_results = $(or $(CLASS_TABLES_RESULTS),$($(1)_RESULTS))
class_tables_spef = $(if $(filter signoff,$(CLASS_TABLES_PARASITICS)),$(REAL_BUILD)/signoff/$(1)/parasitics/{corner}.spef,$(call class_tables_results,$(1))/6_final.spef)
class_tables_parasitics = $(if $(filter 6_%,$(STAGE)),$(call class_tables_spef,$(1)),estimate)

# Time the database of level $(1) in session $(2) (func, shift or free) at the corners $(3)
class_tables_stem = $(2)_$(subst $(space),_,$(3))

define class_tables_session
	$(call orfs,$(1)) run WORK_HOME=$(call class_tables_out,$(1))/orfs RUN_SCRIPT=$(CURDIR)/flow/common/class_tables.tcl \
		CLASS_TABLES_DB=$(call class_tables_results,$(1))/$(STAGE).odb \
		CLASS_TABLES_FLOW_SDC=$(call class_tables_results,$(1))/$(STAGE).sdc \
		CLASS_TABLES_SESSION=$(2) CORNERS="$(3)" CLASS_TABLES_DIR=$(call class_tables_out,$(1)) \
		CLASS_TABLES_PARASITICS='$(call class_tables_parasitics,$(1))' RUN_LOG_NAME_STEM=class_tables_$(class_tables_stem) \
		> $(call class_tables_out,$(1))/$(class_tables_stem).log 2>&1 \
		|| { tail -20 $(call class_tables_out,$(1))/$(class_tables_stem).log; exit 1; }

endef

define CORRELATION_RULES
.PHONY: class-tables-$(1) correlation-$(1)

# Worst setup at the slow corner and hold at the fast one by path class, in
# each sign-off mode, after the flow's own worst paths
class-tables-$(1):
	case "$$(STAGE)" in 4_cts|6_final) ;; *) echo "class tables: STAGE is $$(STAGE), not 4_cts or 6_final"; exit 1;; esac
	rm -rf $$(call class_tables_out,$(1)) && mkdir -p $$(call class_tables_out,$(1))
	$$(call class_tables_session,$(1),free,slow fast)
	$$(foreach mode,func shift,$$(foreach corner,slow fast,$$(call class_tables_session,$(1),$$(mode),$$(corner))))
	cat $$(call class_tables_out,$(1))/*.log | grep "^class tables:"

# Final class tables beside sign-off's figures of the level
correlation-$(1):
	$(PYTHON) scripts/correlation.py --level $(1) --flow $(CLASS_TABLES_DIR)/$(1)/6_final \
		--signoff $(REAL_BUILD)/signoff/$(1) --gap $(CORRELATION_GAP) --out $(CLASS_TABLES_DIR)/$(1)/correlation.rst \
		$(if $(CORRELATION_SAME_PARASITICS),--same-parasitics $(CORRELATION_SAME_PARASITICS)/$(1)/6_final)
endef

$(foreach level,$(LEVELS),$(eval $(call CORRELATION_RULES,$(level))))
