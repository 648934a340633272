# Clock tree pictures of the routed tops

# The sclk tree of level $(1) from its final DEF, coloured by domain gate
define TREE_PICTURE_RULES
.PHONY: tree-picture-$(1)
tree-picture-$(1): $$($(1)_DIR)/final/$(1)_tree.png

$$($(1)_DIR)/final/$(1)_tree.png: $$($(1)_DIR)/final/$(1).gds scripts/tree_picture.py scripts/unit_picture.py
	$(PYTHON) scripts/tree_picture.py $$($(1)_DIR)/final/$(1).def $$@ \
		$$(foreach lef,$$(call level_lefs,$(1)),--lef $$(lef)) --expect-gates
endef

# Only the levels whose settings were read
$(foreach level,$(filter tattler_cu tattler_cu_900 tattler_cu_compact,$(LEVELS)),$(eval $(call TREE_PICTURE_RULES,$(level))))
