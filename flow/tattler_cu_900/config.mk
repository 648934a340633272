# Top level layout settings, 900 MHz grade

# The grade's own partition
PARTITION_LEVEL = cu_simd_900
PARTITION_VIEWS = $(PROJECT_BUILD)/cu_simd_900/views

include $(dir $(lastword $(MAKEFILE_LIST)))../tattler_cu/config.mk

export DESIGN_NICKNAME = tattler_cu_900

# Hold is asked 4 ps further after routing. Sign-off counts the port budgets
# from a reference register that it picks on the routed tree, and its
# choice read the dispatch ports 4 ps closer than the flow's did (run R24)
export ROUTED_HOLD_MARGIN = 20
