# Routing demand and placement density maps of the routed levels

# Maps of level $(1) from its route guides, congestion report and final DEF.
# MAPS_REGION (X0,Y0,X1,Y1 in um) crops them, and MAPS_REPORT_REGIONS
# (NAME=X0,Y0,X1,Y1 ...) adds a row of figures for each area.
MAPS_REGION ?=
MAPS_REPORT_REGIONS ?=

# The maps draw the files as they are and never rebuild a layout
define LAYOUT_MAPS_RULES
.PHONY: maps-$(1)
maps-$(1):
	$(PYTHON) scripts/layout_maps.py $$($(1)_DIR)/final/$(1).def $$($(1)_DIR)/maps/$(1)_maps.png \
		--guide $$($(1)_RESULTS)/route.guide \
		--congestion $$($(1)_DIR)/orfs/reports/asap7/$(1)/base/congestion.rpt \
		$$(foreach lef,$$(call level_lefs,$(1)),--lef $$(lef)) \
		$$(if $$(MAPS_REGION),--region $$(MAPS_REGION)) \
		$$(foreach region,$$(MAPS_REPORT_REGIONS),--report-region $$(region))
endef

$(foreach level,$(LEVELS),$(eval $(call LAYOUT_MAPS_RULES,$(level))))
